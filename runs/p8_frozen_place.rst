Run p8: the second freeze placed by CI
======================================

CI's own flow run (``.ci/run``) on a clean clone of commit abda7c4, the RTL
frozen at 1a7b738 in the outline 324.00 x 216.00 um, with an empty HOME and
the pinned 8 threads. It ran synthesis, floorplan, power grid, scan
swap, global placement, scan stitching and detailed placement with
``repair_design``, ties split to their loads and a buffer at every port. No
setup repair ran, so the figures are before repair.

.. code-block:: text

   utilization 49.4 %
   setup wns -819.6 ps
   setup tns -567098.5 ps
   setup failing endpoints 3786
   hold wns 26.4 ps
   ports without a buffer 0
   cells L   153631   97.8 %
   cells R     3389    2.2 %
   cells SL     111    0.1 %

   [INFO RSZ-0042] Inserted 445 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 231 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0027] Inserted 266 BUFx4_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 70 BUFx4_ASAP7_75t_L output buffers.

Worst setup path of each unit before repair, in ps, against run p5 (the
first freeze in its own outline):

.. list-table::
   :header-rows: 1

   * - unit
     - p5
     - p8
     - worst path in p8
   * - preprocessor
     - -1,582
     - -820
     - R writeback: a lane result into the carry-save tree and the carry
       chain of ``out_roff``
   * - top
     - -435
     - -269
     - ``preproc_rst_n`` to ``chan_ready``
   * - tree engine
     - -195
     - -256
     - enumerator to ``enum_metric``
   * - vector buffer
     - 
     - -47
     - ``sym_valid`` to the input register
   * - rotation
     - -99
     - -36
     - ``busy`` to the weight registers
   * - LLR unit
     - -23
     - -25
     - entry field to a linear slot

The preprocessor's worst path, from ``reports/place_paths.txt``:

.. code-block:: text

   u_preproc.g_lane[0].u_lane.p_im[24]/QN    9 loads   140 ps
   two INVx1 with 5 loads each                          350 ps
   carry-save tree, then the carry chain as AND3 to AND5 gates in series
   saturation and the write select into u_second.out_roff_im[186]
   arrival about 1,700 ps against 1,017 ps

The run matches run t2 (-805 ps, the same preprocessor without the earlier
linear offer, in the first outline) to within the spread of placement. The
R writeback is the path to cut next: the result flop and its two inverters
spend 460 ps before any logic, and synthesis maps the carry chain of the
final add as AND gates in series (preprocessor description, Timing).

CI stopped after this run at the floorplan check, which found that no chain
reached ``scan_out``: the chain end was traced to the port without passing
the port buffers that placement now inserts. The check was fixed in 1b79d8a
and passed on this database, as did its bad input.
