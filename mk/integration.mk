# Tables of the integration notes from a build and our checks on it

INTEGRATION_TABLES := doc/integration_tables.rst
# Runs of the build, named in every table
TOP_RUN ?=
PARTITION_RUN ?=

.PHONY: integration-tables
integration-tables:
	@if [ -z "$(TOP_RUN)" ] || [ -z "$(PARTITION_RUN)" ]; then \
	  echo "integration-tables: name the build's runs, such as TOP_RUN=top-r9 PARTITION_RUN=hs-e2"; exit 1; fi
	$(PYTHON) scripts/integration_tables.py --build $(BUILD) --checks $(CHECKS) \
	  --top-run $(TOP_RUN) --partition-run $(PARTITION_RUN) --out $(INTEGRATION_TABLES)
