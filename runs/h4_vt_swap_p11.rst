Trials h1 to h4: the swap stage's hold and slew steps on p11's routed database
==============================================================================

Run p11 routed with hold misses at FF and slew misses that the late repair
had not seen on global routes (sign-off run so11p: hold -9.6 ps at FF on
25 endpoints, -1.0 ps at TT on one; 141 pins over 320 ps at SS, worst
375 ps). The swap stage (``flow/vt_swap.tcl``) gained a hold step, which
makes cells on a failing hold path slower, and a slew step, which makes
the driver of a net over the limit faster (``doc/physical.rst``, Hold on
the extracted routes and Slew on the extracted routes). Neither adds a
cell or a wire, so neither needs a new detailed route.

Each trial ran the stage alone on a copy of p11's ``route.odb`` and of the
``route.spef`` that p11's flow had extracted from it, with 2 threads,
beside the release sign-off run r5:

.. code-block:: text

   make -f flow/Makefile openroad-script SCRIPT=flow/vt_swap.tcl OUT=build/mdet \
     NUM_CORES=2 CORNERS="slow fast typical"

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - commit
     - outcome
   * - h1
     - 9731770 (hold step, no slew step)
     - stopped at the hold step's first flop: the script looked the pin
       ``u_mat_ring.bank_write\[962\]$_DFFE_PP_/D`` up as a pattern with
       its escapes doubled, and the timer found nothing. Fixed in 160e330
       (``sta::find_pin`` on the name as the database gives it).
   * - h2
     - 160e330
     - the hold step ran (60 endpoints under 2 ps at FF at its start, 2
       after three rounds, 64 swaps kept); the stage then stopped in its
       report, after saving its database, because the hold loop's
       ``cells`` overwrote the stage's cell count.
   * - h3
     - 4a3b7fd (slew step added)
     - the slew step took the pins over the limit from 185 to 67; the
       report stopped on the same fault as h2. Fixed in 804fc0a.
   * - h4
     - 804fc0a
     - the whole stage, report included (below).

Trial h4
--------

``reports/vt_swap.txt`` of h4, as written:

.. code-block:: text

   vt_swap on route.odb with its extracted parasitics (route.spef), SS, FF and TT corners
   swaps 11592: 11601 in 3 rounds on setup paths at SS, 9 undone for hold
   hold step: 64 cells slower (30 between flops, 34 flops) in 3 rounds, 64 swaps kept, 2 tried and undone
   hold step: 60 endpoints under 2 ps at FF and 2 at TT at its start, test pins free; setup margin 20 ps at SS
   slew step: 23 drivers faster in 3 rounds, 26 swaps kept, 1 tried and undone; limit 320 ps
   SLVT limit 35 % of 166361 cells, 58226 cells

   figure                                           before      after
   SLVT cells                                         4756      16371
   SLVT share (%)                                      2.9        9.8
   pins over the slew limit, any corner                185         67
   pins over the limit, after the slew step            185         67
   worst slew over the limit (ps)                   375.04     340.61
   setup WNS at SS (ps)                             -309.1     -223.1
   setup TNS at SS (ps)                          -306731.6   -86729.6
   setup failing endpoints at SS                      3030       1050
   hold WNS at FF (ps)                                -9.6       -1.1
   hold WNS at FF, test pins free (ps)                -9.6       -1.1
   hold WNS at SS, test pins free (ps)                11.2       11.2
   hold WNS at TT (ps)                                -1.0        6.5
   hold WNS at TT, test pins free (ps)                -1.0        6.5
   hold failing endpoints at FF, pins free              24          1
   hold endpoints under 2 ps at FF, pins free           59          2
   hold failing endpoints at TT, pins free               1          0
   hold endpoints under 2 ps at TT, pins free            2          0

   runtime 1254 s on 2 threads, not counting the extraction (logs/route_extract.log)

The setup search is that of p11's stage and gives p11's -223.1 ps. The
first row of pins over the limit counts every pin over 320 ps at any of
the three corners with the test pins free, which is why it reads 185
where sign-off read 141 at SS in each mode.

What was not done
-----------------

- Sign-off on h4's database: the figures above are the stage's own, on
  the SPEF of p11's flow, which matched sign-off's hold at FF to 0.03 ps
  on p11 (-9.6 against -9.573 ps).
- The 67 pins left over the limit and the endpoint left at -1.1 ps were
  not read one by one.
- The slew step's own checks were run on a small routed database (ORFS's
  gcd for ASAP7, with its own SDC) with a 12 ps limit set by a case file
  (``set_max_transition 12 [current_design]``): with ``VT_SLEW_LIMIT=12``
  it swapped 21 drivers and refused 111; with ``VT_SLEW_LIMIT=11`` it
  stopped as it should ("_472_/A1 has a slew limit of 12.00 ps, not the
  11 ps that VT_SLEW_LIMIT gives", make exit 2). No line of the slew
  report went unread on either database, so the stop on an unread line
  has not been seen. These runs show that the rules run, not that they
  hold on mdet.
- A routed base with the stage: the next base (p12, main at 83fe40a and
  later) is the first.
