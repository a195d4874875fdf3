Release 1.0
===========

Release 1.0 is commit 010d3ce. On that commit, with the
databases of runs 9 and 10, ``signoff run --release`` passed on both
configurations:

======================================  ============  ===========================
Configuration                           Verdict       Checks
======================================  ============  ===========================
``signoff/passband_emulator.toml``      SIGNOFF PASS  30 passed, 4 not applicable
``signoff/passband_emulator_eco.toml``  SIGNOFF PASS  31 passed, 3 not applicable
======================================  ============  ===========================

Both runs compared their figures with ``runs/signoff.csv`` (the record
check passed) and found nothing open: ``signoff/pending`` is empty. The
excerpts are ``runs/signoff/release_base.txt`` and
``runs/signoff/release_eco.txt``.

Hand-off views
--------------

``make views`` wrote both revisions' views into ``build/views/base/`` and
``build/views/eco/``, and ``scripts/check_views.py`` read each set back with
31 checks passing (LEF and Liberty pins against the RTL's 235 port bits,
each Liberty file's corner, the netlist's top, every file present). ``make
views-test`` caught all 15 damaged copies of the base's views (a renamed LEF
pin, a swapped corner, a renamed netlist top, a narrowed bus, each file
removed, an empty GDS).

Weaknesses
----------

The view check compares pin names and directions, not pin shapes or timing
arcs, and not the order of the ports. The shift SDC handed off sources the
sign-off command's helper for the clocks' mean arrival, so a chip team
without it has to resolve those delays itself; the functional SDC is handed
off as the timer resolved it.
