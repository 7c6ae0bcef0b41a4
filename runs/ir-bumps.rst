Top IR drop fed at its bumps
============================

Until now sign-off's IR check fed the top along the whole length of its M9
straps, since ``signoff/bohol_hbf.toml`` named no power sources. That is
kinder than the bumps that the specification plans (each rail's bumps about
35 um apart, each modelled as points across its pad on the straps), so the
top's 2% was never judged against the plan's own feed.

``scripts/bump_sources.py`` now writes the bump array from the routed top's
M9 straps into ``signoff/bohol_hbf_bumps.toml``, which the top's sign-off
configuration includes. Each rail has one bump on each of its 16 M9 straps
in five rows 35 um apart, VSS rows halfway between VDD rows and both centred
on the die, and each bump feeds its strap at 9 points 2 um apart over a
16 um pad::

    VDD: 80 bumps, 720 points
    VSS: 80 bumps, 720 points

``signoff run signoff/bohol_hbf.toml --only ir`` on the databases of run
top-r9, in a scratch output folder:

======================================  =========  =========
feed                                    VDD        VSS
======================================  =========  =========
whole M9 straps (sign-off of top-r9)    1.82%      1.64%
bumps, VSS with four rows only          1.90%      1.97%
bumps, five rows each (committed)       1.90%      1.79%
======================================  =========  =========

The first bump trial put VSS rows 17.5 um above VDD's from the die's centre,
which left room for only four VSS rows, and VSS came within 0.03 points of
the limit. Centring both rails' rows gives each five, as the plan's pitch
allows on a 178.2 um die. The drop rests on the SRAMs' typical-only power,
so these figures are estimates.

``make checks-bohol_hbf`` writes the array again from the routed top and
fails when it differs from the committed file (``bump_sources.rpt``). It
passed on top-r9, and failed with one point of the committed file moved by
0.1 um (``is not the bump array of these straps``). The generator stops on
a database without M9 straps (the partition's: ``VDD has no M9 strap``).
