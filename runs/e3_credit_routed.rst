Run e3: ECO 1 (credit counter) on the routed base
================================================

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

Next: run the ECO alone on the machine, and if the pin-access errors leave
those pins unrouted, destroy the wires of their nets as well and route
again.
