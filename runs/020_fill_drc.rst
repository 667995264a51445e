DRC of the fixed fill
=====================

The GDS stage of commit 0a523a9 (fill squares kept 0.42 um apart, Activ squares clear of the
front-end tiles) on run 017's final database, then ``signoff run signoff/gomti_tcu.toml
--only drc -j 8``, 58 minutes:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3509 s
           fail pending/*: nothing fails under the pending row gomti_tcu:drc: remove the row
           note: not counted: 895 markers inside black boxes, where a bond pad meets its I/O cell
   run 017's GDS:  rule/AFil.b 380, rule/M2Fil.b 138

Every rule of the kit's decks passes; the only failing item was the open row of run 017's
fill, which leaves the list. The GDS stage took 91 s (80 s in run 017).
