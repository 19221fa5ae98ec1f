Probe a1: the preprocessor mapped by ABC in one call
====================================================

Question
--------

Sign-off so13r's worst setup path on run p13 (-273.5 ps at SS) runs from
the first stage's ``shared_select`` through the operand multiplexers of
``mdet_preproc_stage`` (about 450 ps with three repair buffers) and then
through the lane's operand adder into ``factor_b2``, which the netlist has
as a chain of about 20 MAJ, AO221 and OA211 gates (612 ps). The flow maps
each source file in an ABC call of its own (``flow/synth.tcl``), so ABC saw
the adder's inputs at the boundary of ``mdet_preproc_lane`` arrive at 0
with the whole period to spare, and recovered area on it. Would mapping
the preprocessor's five files in one call, so that ABC sees the whole
path, bring the preprocessor within the period?

Run
---

A worktree of main at c6dcb6b with ``flow/synth.tcl`` changed so that the
files ``mdet_preproc*.sv`` go to one ABC call (cells named ``u_preproc``),
``make -f flow/Makefile synth`` (2 min 48 s). Both netlists, main's (run
p14's synthesis, equal to p13's) and the probe's, were timed in OpenSTA at
SS with ideal clocks and no wires (1,017 ps, 30 ps of setup uncertainty,
5% late derate), with the script kept outside the repository; only the
endpoints within 50 ps were listed.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - per file (main)
     - preprocessor in one call
   * - cell area (um2)
     - 31,062.3
     - 31,070.1
   * - failing endpoints
     - 384
     - 439
   * - worst slack
     - -231.3 ps (``mid_roff_im``)
     - -270.6 ps (``u_second.out_roff_im``)
   * - ``factor_b2``
     - -150.9 ps
     - -4.3 ps
   * - ``mid_roff_im``, ``mid_roff_re``
     - -231.3, -179.7 ps
     - -191.1, -177.7 ps
   * - ``u_second.out_roff_re``, ``out_roff_im``
     - -198.9, -163.7 ps
     - -244.9, -270.6 ps
   * - ``product2``, ``product0``
     - -139.2, -131.5 ps
     - -153.4, -140.0 ps
   * - ``sqrt_remainder``
     - passes
     - -119.8 ps

Reading
-------

The whole-path view fixed the operand adder (``factor_b2`` -150.9 to -4.3
ps), but ABC's larger network made other paths worse, and the worst slack
moved from -231.3 to -270.6 ps. The change was not taken.

The probe also settles where the setup miss comes from: main's synthesized
netlist misses the period at SS by 231.3 ps with no wire and ideal clocks,
on 384 endpoints, all in the preprocessor. The longest paths are the
stages' write of the triangle from the lanes' results (an adder, the
saturation compare and the rounding, then the write multiplexer into
``roff``, 1,211 ps from ``p_im``), the lanes' multipliers and the two
dividers' digit steps. Placement, repair and routing add to that. Setup at
SS can close only with those paths cut by registers in the RTL, which
changes the preprocessor's schedule against its 96 cycles per estimate
(``doc/preproc.rst``).
