Run p14: main's base with the two-pass hold repair
==================================================

Run
---

A clean clone of main at c6dcb6b in ``/work/p14``, its build folder a new
folder under ``/var/cache``, one call ``make -f flow/Makefile gds`` at the
pinned 12 threads, from 18:55 to 21:03 UTC (2 hours 8 minutes). It builds
the two changes that p13 did not have: each hold repair runs first without
setup cost and then with it, and the late repair's clock step keeps a port
register's own buffer where an earlier round put it (d66f37a, trials t1 and
t1b). Detailed routing took 58 minutes (peak 47.7 GB) and ended with no
violation.

Figures
-------

The flow's own reports, at SS for setup and at the worst of SS and FF for
hold, both corners loaded (``reports/STAGE_summary.txt``):

.. list-table::
   :header-rows: 1

   * - stage
     - p13 setup WNS (ps), failing
     - p14 setup WNS (ps), failing
     - p13 hold WNS (ps)
     - p14 hold WNS (ps)
   * - placement repair
     - -254.6, 2,437
     - -254.6, 2,437
     - +25.5
     - +25.5
   * - after the tree
     - -320.2, 2,851
     - -320.2, 2,844
     - +4.0
     - +4.0
   * - global route
     - -364.3, 3,719
     - -362.1, 3,720
     - -19.6
     - -3.4
   * - late repair
     - -361.8, 3,715
     - -362.1, 3,653
     - +10.0
     - +10.0
   * - final (extracted)
     - -273.5, 1,002
     - -271.1, 971
     - -0.8
     - +2.1

The final stage of p14 (extracted routes, after the swap stage):

- worst setup path by unit: preprocessor -271.1 ps
  (``u_first.shared_select[6]`` to ``g_lane[1].u_lane.factor_b2[21]``),
  tree engine -58.6 ps, top level -28.7 ps (``llr_ready`` to
  ``llr_data[3]``; p13 -64.1 ps), every other unit passing;
- hold +2.1 ps with no failing endpoint (p13 -0.8 ps on 2);
- the swap stage's slew step found 242 pins over 320 ps and left 41
  (p13: 297 and 57), and its hold step left no endpoint under 2 ps;
- cells by threshold: LVT 84.7%, RVT 4.1%, SLVT 11.2% (p13 10.4%);
- utilization 50.2%, wire 1,131,182 um (p13 1,131,642 um).

Slew on the extracted routes
----------------------------

Of the 41 pins over the limit in the final report, a session of its own on
p14's final database (FF libraries and SPEF, outside the repository) read
the nets behind them:

- ``net1451``: a BUFx16f with 37 AO21 inputs in a box of 13 by 7 um,
  40 fF of wire, 23 ps at the driver's output and up to 351 ps at the far
  pins (12 of the 41 pins);
- ``net8557``: a BUFx24 with 63 loads, most of them scan-enable pins;
- nets of four to six loads behind an INVx1, an OR3x1 or a flop's QN, 160
  to 173 ps at the driver and 330 to 345 ps at the far pins.

p13's misses were mostly scan-enable nets of the same kind (``net8441``, a
BUFx24 with 80 SE pins, 35 ps at its output and 354 ps at FF at the far
pins). The global-route estimate at the late repair saw none of them. This
is the cause that trial tw takes up (``runs/tw_split_nets.rst``).

Not run on p14
--------------

p14 was not signed off with ``signoff run``: the machine's memory allows
one detailed route or one sign-off run at a time, and the next base (p15,
trial tw's late repair routed) went first. No ECO was built on p14.

Own checks
----------

``make -f flow/Makefile -k own-checks own-checks-bad OUT=build/mdet`` on
p14 (run own14): scan shift through all nine chains, the four-state reset
simulation, the targets (aspect 1.500:1, utilization 50.2%, SLVT 11.3% of
161,709 cells, port registers 445.9 to 480.6 ps, 34.6 ps apart) and the
reset fan-out pass, and each check rejected its bad input.

