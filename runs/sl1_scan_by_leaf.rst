Run sl1: scan chains ordered by clock leaf
==========================================

The chains are stitched after global placement, before the clock tree
exists, by a serpentine over the flops' locations. Most links therefore run
from a flop on one clock leaf to a flop on another. A link has no logic
between QN and SI, so its hold slack is the clock-to-output delay less the
hold time and the 8 ps of uncertainty, less whatever the capture leaf is
later than the launch leaf. On run p11's tree 9,493 of the 14,292 links
between two flops crossed between leaves, and the scan links were 1,602 of
the 2,514 endpoints that the hold repair after the tree took on (p11's
``post_cts_hold_before.txt``, worst -129.2 ps at a mean skew of 83.6 ps).

The ``scan_restitch`` stage (commit bd87da8) orders the chains again once
the tree is built: leaves in a serpentine over their drivers' locations,
the flops of one leaf together, cut into the same eight ``clk`` chains and
one ``ring_clk`` chain. Run sl1 tried it on a copy of p11's ``cts.odb``
and its chain report, in a folder of its own, at 4 threads. The stage's
report:

.. code-block:: text

   figure                                 before      after
   links from flop to flop                 14292      14788
   links between leaves                     9493       1031
   QN to SI length (um)                    69980      53950
   clock leaves: 1025 clk, 8 ring_clk
   repeaters removed: 96

Every link now runs straight from QN to SI. Before, 496 SI pins other than
the chain heads were fed through another cell, and 96 buffers drove
nothing once their SI pin had moved, so the stage removed them. The 1,031
crossings are exactly the leaf boundaries of the two orders (1,024 in
``clk`` and 7 in ``ring_clk``), so each leaf is entered once.

Hold was counted on both databases by a short script, not kept in the
repository, that loads SS and FF together, frees ``scan_en`` and
``test_mode`` as the repair after the tree does, estimates placement
parasitics and counts the endpoints whose worst hold slack is at most 0, 5,
10 and 20 ps. The same script ran at the start of a copy of
``flow/post_cts.tcl`` on each database, whose hold repair then ran with
the flow's settings (5 ps of margin, 4 threads).

.. list-table:: Run sl1, p11's tree, SS and FF, test pins free, placement parasitics
   :header-rows: 1

   * - figure
     - stitched by location (p11)
     - stitched by leaf
   * - links between leaves
     - 9,493
     - 1,031
   * - QN to SI length (um)
     - 69,980
     - 53,950
   * - half perimeter of the nets with an SI pin (um)
     - 134,075
     - 113,665
   * - hold WNS (ps)
     - -129.2
     - -95.1
   * - endpoints with at most 0 ps of slack (SI pins)
     - 2,024 (1,214)
     - 934 (109)
   * - at most 5 ps (SI pins)
     - 2,514 (1,605)
     - 1,066 (132)
   * - at most 10 ps (SI pins)
     - 3,557 (2,417)
     - 1,375 (175)
   * - at most 20 ps (SI pins)
     - 12,922 (11,234)
     - 11,415 (9,730)
   * - hold buffers, repair after the tree
     - 4,553
     - 2,137
   * - cells after that repair
     - 163,668
     - 161,183
   * - setup WNS at SS after that repair (ps)
     - -248.3
     - -215.2

The same count on the two ``post_cts.odb`` after the repair shows what the
late repair, whose margin is 10 ps, starts from. On the original order it
gives exactly the figures that the settings quote for p11's global-route
database (35, 1,827 and 12,843), as that stage adds only fill and routes
and the count reads placement parasitics.

.. list-table:: Run sl1, after the repair after the tree, same conditions
   :header-rows: 1

   * - figure
     - stitched by location (p11)
     - stitched by leaf
   * - hold WNS (ps)
     - +3.8
     - +4.4
   * - endpoints with at most 5 ps of slack (SI pins)
     - 35 (32)
     - 9 (2)
   * - at most 10 ps (SI pins)
     - 1,827 (1,296)
     - 690 (90)
   * - at most 20 ps (SI pins)
     - 12,843 (11,218)
     - 11,516 (9,885)
   * - links between leaves, straight from QN
     - 7,903
     - 902
   * - QN to SI length (um)
     - 63,923
     - 51,042

The misses that remain before the repair are mostly not on the chains.
The repair's own sort of the endpoints within 5 ps, after the re-stitch:

.. code-block:: text

   kind                     endpoints   worst (ps)   mean skew (ps)
   D pin                         380        -95.1             77.5
   scan link                     128        -91.9            102.3
   SRAM input                    310        -48.9             46.0
   scan input to first SI          4        -30.3            401.9
   input port                    244        -22.8            310.9

The count within 20 ps hardly moves. Of the 9,555 SI pins with 10 to
20 ps of slack after the re-stitch, at most 1,040 end a link between
leaves or a chain's first link, so at least 8,515 links inside one leaf
have 10 to 20 ps. That is the clock-to-output delay less the hold time and
uncertainty, which no order changes. A margin of 20 ps in the late repair
would therefore still take in nearly every link.

The repair on the original order gave the same figures at 4 threads as
p11's own stage at 8 (4,553 hold buffers, setup WNS -248.3 ps). The better
setup WNS after the re-stitch (-215.2 ps) was not looked into.
``repair_design`` at the start of the same run found 22 slew and 3
capacitance misses (53 buffers) where the original order had 13 and 1 (26
buffers), which was not traced to its nets either.

The scan shift check passed on the re-stitched database with its rewritten
chain report, and rejected its bad input:

.. code-block:: text

   make -f flow/Makefile own-scan-shift OUT=build/mdet OWN_DATABASE=build/mdet/sl1/scan_restitch_copy.odb
   chain 0: length 1843, first known bit after 1843 edges, 101 pattern bits out, 0 samples wrong
   ...
   chain 8: length 60, first known bit after 60 edges, 1884 pattern bits out, 0 samples wrong
   SHIFT PASS
   OWN CHECK PASS scan_shift

   make -f flow/Makefile own-scan-shift-bad OUT=build/mdet OWN_DATABASE=build/mdet/sl1/scan_restitch_copy.odb
   SHIFT FAIL: 1 chains, first chain 3 with 56 samples wrong, first known bit after 1842 edges for 1843 flops
   own-scan-shift-bad: bad input rejected

It passed as well on the re-stitched database after the hold repair
(``post_cts.odb``, 16,979 instances in the shift cone), where 129 links
now run through hold buffers. The stage, run again from the committed
script on a fresh copy of p11's ``cts.odb``, wrote the same chain report
and link counts in 11 s.

Not run: the stage inside a whole flow run (``make ... post_cts`` from the
tree on), global and detailed routing of the re-stitched database, the late
repair's hold count on global routes, extraction and sign-off timing, and
the ECO scripts on a re-stitched database. Run p11 itself was started before the stage existed
and keeps the chains by location. The figures rest on placement parasitics
and on the kit's abstract SRAM models.
