# Setup margin at global route (PRE_GLOBAL_ROUTE_TCL)

# The level's SETUP_SLACK_MARGIN of -1000 keeps the floorplan from repairing
# setup without wires. Repair at global route must work to zero slack, and
# its hold repair must not spend setup slack that is not there.
set ::env(SETUP_SLACK_MARGIN) 0
