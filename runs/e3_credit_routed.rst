Runs e3 to e6: ECO 1 (credit counter) on the routed base
========================================================

``make credit`` at the repository's root on commit 3ccc702, with run p10's
routed base in ``build/mdet``: make found the base up to date by its
digests, copied the tracked files into ``build/eco_credit/src`` with
``eco/credit.patch`` applied, synthesized the copy, and ran
``eco/credit.tcl`` on ``build/mdet/final.odb`` with both corners loaded.
The whole sign-off run of the base (``signoff run signoff/mdet.toml
--record -j 6``) shared the machine.

Before this run, the script was tried on run p9's global-route database
(not routed, so without detailed routing). That found two faults, fixed in
9647820: the scan inputs were looked up with their brackets escaped, and the
database written after the fill did not read back, because cells were
released from their lock through handles of fill that the script had
destroyed, which corrupted the instance table's free list. After the fix,
new cells take free ids only.

What the script did on the routed base:

.. code-block:: text

   eco: start with 418681 instances, routed
   eco: 6 flops into chain 5 ahead of llr_data\[11\]$_DFFE_PP_
   eco: hold slack at u_llr_out.credit_return$_DFF_P_/D -65.548622 ps
   eco: 6 hold buffers
   eco credit
   start instances 418681
   cells added 56 (fill 0)
   cells removed 0 (fill 118)
   start instances moved 0
   nets touched 62
   setup wns before -255.4 ps, after -255.4 ps (placement estimate)
   setup tns before -201143.0 ps, after -196741.1 ps (placement estimate)
   hold wns before 2.5 ps, after 2.5 ps (placement estimate)
   eco: wires of 240 nets destroyed

The 56 cells are the 6 flops and 40 gates of ``eco/credit_cells.tcl``, the
``sent`` AND and the three ANDs behind ``llr_valid``, ``llr_last`` and the
unit's idle, and 6 hold buffers, all on ``credit_return``'s D pin, which
takes ``llr_ready`` straight from its port buffer. No start cell moved.

Detailed routing then started on the whole design with the existing wires
kept. Three and a half minutes into its first iteration it had reported
two pins without an access point (DRT-1231) on scan-enable pins of
preprocessor flops far from the change (``u_preproc.estimate_h[68]``,
``u_preproc.mid_roff_re[98]``), and the kernel's out-of-memory killer
stopped it at 47.9 GB of virtual memory, with the base's sign-off run using
about 15 GB beside it. So the revision has no routed database, fill, GDS or
sign-off run from this attempt.

Second attempt, e4
------------------

``make credit`` again on commit 646ac0f, alone on the machine. The script
did the same edits with the same counts (56 cells added, 0 start instances
moved, 62 nets touched, wires of 240 nets destroyed). Detailed routing
reported the same two pins without an access point, reached 47.2 GB seven
minutes into its first iteration, and then stopped the script on the
error (``Error: credit.tcl, 123 DRT-1231``). No database was written.

The two pins lie on scan-enable nets of 61 and 80 pins (``net8628`` and
``net8560``) at about (15, 37) and (50, 36) um. The new flops joined a
different scan-enable net of 81 pins (``net8573``, around (76, 26) um, that
of ``llr_data[11]``). The script destroys the wires of the nets that it
touched and of every net on a cell within 0.125 um of a new cell. It has
not yet been checked whether those two nets were among them, or why the
router routes them again at all.

A diagnostic copy of the script (the same edits, then only a list of the
nets whose wires it would destroy, not committed) showed that neither net
was among the 308 listed, so the router itself had taken them up. All six
new flops and the scan flops of the preprocessor share one master, and the
router takes pin access for each kind of instance from one representative;
whether the new flops changed those representatives was not checked.

Third attempt, e5
-----------------

Commit 925bee3 has ``eco_route`` take a list of pins whose nets lose their
wires as well. ``eco/credit.tcl`` lists the two pins of run e4, so the
router routes those two nets afresh. ``make credit`` on that commit, alone
on the machine apart from CI's last minutes, ran the same edits and
destroyed the wires of 242 nets:

.. code-block:: text

   eco: wires of net8628 destroyed for u_preproc.estimate_h\[68\]$_DFFE_PP_/SE
   eco: wires of net8560 destroyed for u_preproc.mid_roff_re\[98\]$_DFFE_PP_/SE
   eco: wires of 242 nets destroyed
       Completing 10% with 0 violations.
       elapsed time = 00:03:35, memory = 27135.65 (MB).
       Completing 30% with 111 violations.
       Completing 40% with 111 violations.
       elapsed time = 00:17:06, memory = 46985.62 (MB).

No pin-access error came up this time. The router was still in its first
iteration after 17 minutes, at 47 GB and in swap, when it was stopped so
that the records could land. So ECO 1 still has no routed database, and
whether the route ends clean is not known.

Next:
- run ``make credit`` again, alone, with about an hour for the route;
- then ``make tiebreak`` on its database, and the sign-off runs of both
  revisions, which need the machine one at a time.

Fourth attempt, e6: routed
--------------------------

``make credit`` on commit 8b65ebd (the same ECO scripts as e5), started
again on 94061a5's root Makefile, which keeps a revision whose inputs are
unchanged, alone on the machine. The script ran the same edits with the
same counts: 56 cells added (6 flops, 44 gates, 6 hold buffers), 0 start
instances moved, 118 fill cells removed, 62 nets touched, the wires of 242
nets destroyed, run e4's two scan-enable nets among them. No pin-access
error came up.

.. code-block:: text

   [INFO DRT-0166] Complete pin access.
   [INFO DRT-0267] cpu time = 01:47:52, elapsed time = 00:13:33, memory = 6521.55 (MB), peak = 6586.77 (MB)
   [INFO DRT-0199]   Number of violations = 398.
   [INFO DRT-0267] cpu time = 05:12:30, elapsed time = 00:44:37, memory = 45926.48 (MB), peak = 47801.91 (MB)
   [INFO DRT-0199]   Number of violations = 132.
   [INFO DRT-0199]   Number of violations = 111.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 11:02:01, elapsed time = 01:38:39, memory = 44605.18 (MB), peak = 47801.91 (MB)

Detailed routing took 1 h 39 min on 8 threads, 45 min of it in the first
iteration, which works over the whole die whatever the size of the change,
and the next 47 min in the second. Its resident memory stood at 48 GB,
with 10 to 14 GB more in swap; a second 16 GB swap file was added by hand
during the run, because the first (16 GB) was 60% used. The wire length
came out at 1,161,923 um (base p10: 1,161,667 um) with 1,788,976 vias.

eco/fill.tcl then placed 82 fill cells (prefix ``ECO1_FILL_``), wrote the
netlist, DEF and SPEF, and read the database back, and the GDS was
streamed: ``build/mdet_credit`` holds final.odb, final.gds, final.v and
final.spef, and ``eco.inputs`` with the digest of the run's inputs. The
whole ``make credit`` took about 2 h 7 min, from 03:27 to 05:34.

A partial sign-off run of the revision on commit 66590f7 (``signoff run
signoff/mdet_credit.toml --only frozen,goals,equiv,size,structure --out
build/signoff/credit_early -j 4``) passed the ECO's own checks: the routed
netlist is equivalent to the synthesized patched RTL (14,830 of 14,830
registers' next states, 61 of 61 outputs, 1,908 of 1,908 macro inputs), and
nothing frozen moved (ports, pins and their order, outline, clock tree with
the six new flops listed, placement, and the layers V7 to M9):

.. code-block:: text

   PASS  size         2 of 2 items passed, 117 s
   PASS  structure    7 of 7 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 259 s
   PASS  frozen       11 of 11 items passed, 441 s
           note: clock_tree: frozen.except allows 6 changes
   cells_added 56 (at most 150), cells_moved 0 (at most 1600),
   cells_removed 0, cells_resized 0, nets_rerouted 319

Its goals check failed only on the two bench figures, which a run without
the bench does not measure. A first try of the same command on ea1f2c6
found the revision's configuration cut short (no files.synth, nothing
frozen): the split of the shared tables into ``signoff/mdet_common.toml``
had cut each ECO configuration at a comment that named ``[[mode]]``, and
``signoff validate`` had accepted the shortened files. 66590f7 restores
them.

Timing after the route and the sign-off verdict of ``mdet_credit`` come
from its whole sign-off run, recorded below when it has run.

