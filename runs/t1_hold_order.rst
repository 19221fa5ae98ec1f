Trial t1: hold repair in two passes
===================================

Question
--------

Run p13's late repair (as p12's) left the ``llr_ready`` input at -207.0 ps
at SS into the LLR output register on global routes, the top level's worst
path. Probe q2 read that path on p13's global-route database (placement
parasitics, an OpenROAD session of its own): the input passes a hold
buffer (``hold11082``) in front of its port buffer and a second
(``hold11083``) behind it, about 70 ps at SS, before the handshake gates
and three load-enable buffers in series. At FF the only endpoints of
``llr_ready`` near the hold margin are ``u_llr_out.skid_valid`` (+7.9 ps
with the hold buffers) and ``u_llr_out.shown_valid``; every bit of the
output register, whose enable misses setup, has over 76 ps of hold slack
at FF. Both hold repairs of the flow (after the tree and in the late
repair) run with ``-allow_setup_violations``, so a hold buffer can go on a
path that other endpoints need for setup.

Change
------

Branch ``holdorder`` (``flow/post_cts.tcl`` and ``flow/late_repair.tcl``):
each hold repair runs twice, first without ``-allow_setup_violations``, so
that the repair must find a place that costs no setup, then with it, for
what is left.

Run
---

A worktree of the branch, its build folder a copy of p13's up to the scan
re-stitch (make took those stages by their digests), ``make -f
flow/Makefile late_repair`` at 12 threads from 14:21 UTC, beside p13's
detailed route.

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - p13
     - t1
   * - hold buffers after the tree
     - 2,665 in one pass
     - 2,664 in the first pass, none left for the second
   * - setup WNS after the tree
     - -320.2 ps
     - -320.2 ps
   * - setup TNS after the tree, failing endpoints
     - -338.6 ns, 2,851
     - -337.1 ns, 2,844
   * - ``llr_ready`` into ``u_llr_out`` after the tree
     - -2.2 ps
     - +29.0 ps
   * - setup WNS at global route
     - -364.3 ps
     - -362.1 ps
   * - setup TNS at global route, failing endpoints
     - -497.6 ns, 3,719
     - -493.6 ns, 3,720
   * - ``llr_ready`` into ``u_llr_out`` at global route
     - -19.9 ps
     - +13.3 ps
   * - hold at global route
     - -19.6 ps on 5
     - -3.4 ps on 1

The late repair then stopped before its hold step, in ``repair_design``,
with ``[ERROR EST-0104] inconsistent parasitics state``. Its clock step
had taken three rounds where p13's took two: in round 1 it moved a port
register that had got a buffer of its own in round 0
(``u_preproc.g_lane[1].u_lane.product1[24]``, 33.5 ps late) by moving
that buffer and connecting its input to a higher net, the branch of the
clock step that p12 and p13 never ran. That branch is in main, so the
fault is main's, not the two-pass repair's; it stops any run whose clock
step moves a register twice.

Two more calls of the late repair stage on the same global-route
database, each from a copy of the branch's script and writing a database
of its own name, after p13's detailed route had ended:

- t1a routes globally again (``global_route -congestion_iterations 50``,
  then ``estimate_parasitics -global_routing``) after the clock rounds. It
  stopped on the same EST-0104 in ``repair_design``, so a fresh route
  does not clear the state. (A first t1a call was stopped by hand after a
  minute, while p13's detailed route held 44 GB and 20 GB of swap.)
- t1b lets a port register that already has a buffer of its own keep it:
  the register of round 1 (33.5 ps late, within the specification's
  50.9 ps) stays, round 1 finds nothing to do, and the stage ran to its
  end. The branch's script now does this, and the branch of the clock
  step that moved a buffer a second time is gone (e13baca); the script
  differs from t1b's copy only by that dead branch.

Late repair, on global-route parasitics at SS, p13 against t1b:

.. list-table::
   :header-rows: 1

   * - figure
     - p13
     - t1b
   * - setup WNS
     - -361.8 ps
     - -362.1 ps
   * - setup TNS, failing endpoints
     - -465.2 ns, 3,715
     - -460.8 ns, 3,653
   * - hold WNS, failing endpoints
     - +10.0 ps, none
     - +10.0 ps, none
   * - hold buffers of the stage
     - 695
     - 783
   * - top level's worst path
     - -207.0 ps, ``llr_ready`` into ``llr_data[3]``
     - -172.2 ps, a preprocessor lane into ``ent_data[50]``
   * - vector buffer's worst path (``sym_valid``)
     - -75.5 ps
     - -30.2 ps
   * - LLR output stage's worst path (``llr_ready``)
     - -38.8 ps
     - +20.9 ps
   * - port registers from their mean
     - within 24.3 ps
     - within 33.5 ps

So the two-pass repair takes the hold buffers off the input ports'
shared paths: ``llr_ready`` into the output register is no longer the
top's worst path (it is better than -172.2 ps; its own figure was not
read), and ``sym_valid`` gains 45 ps. The worst path and the total are
unchanged, as they lie in the preprocessor and the tree engine. main
carries the change from d66f37a; no base has been routed with it.
