Run e17: ECO 1 on p13's routed database (stopped)
=================================================

``make credit`` in p13's clone (9e0b31e, from 15:40 UTC), which took the
base by its digests, made the patched copy, synthesized it and ran
``eco/credit.tcl`` on p13's ``final.odb``, beside sign-off runs so13 and
so13r.

Before its detailed route the script reported (``logs/credit.log``):

.. code-block:: text

   cells added 54 (fill 0)
   cells removed 0 (fill 410)
   start instances moved 0

So the script of 92da87e kept ``llr_ready``'s port buffer and every other
start cell on a routed base, as trials e15t and e16t had shown without a
route.

The detailed route's first iterations left 417 and then 99 violations.
Under the memory of the sign-off runs beside it (up to 38 GB of swap), and
stopped for about 20 minutes by hand while so13's routing check needed
the memory, it reached its third iteration at about 18:00 UTC and stopped
there with ``[ERROR DRT-1231] Pin u_tree.slot_triangle\[37\]$_DFFE_PP_/SE
does not have access point``, on a net that the ECO does not touch. The
root Makefile then started the script again with that pin's net routed
afresh, as it is written to do; that second call was stopped by hand at
18:10 UTC, so that the results could land. No database, sign-off or
verdict of ECO 1 on p13 exists, and ECO 2 was not started.
