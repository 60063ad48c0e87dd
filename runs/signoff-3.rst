signoff-3: ``make signoff`` from a clean checkout of commit a77028e
===================================================================

``make signoff`` ran in a fresh clone of commit a77028e, with its build folder linked to the
flow's build cache, which held the stages of the earlier commits' builds. A stage runs again
when its inputs' content differs, so synthesis, floorplan, grid, global placement and
stitching of the partitions were found built (their inputs are unchanged since slice-21 and
order-7), and every level was built again from the placement stage, which commit a77028e
changed, on (the top from its floorplan, on the partitions' new views). The clone's
``runs/signoff.csv`` took the figures of each level's sign-off run. The clone stood where no
lock folder lay beside it, so sign-off's lock check read N/A at every level;
``signoff run signoff/LEVEL.toml --only lock`` in the working checkout, whose limits files are
those of commit a77028e, passed at all three levels.

The repeat checks of record slice-22 ran beside it at the lowest priority, and order-8's
stages were started from the working checkout as soon as the commit landed, so that the
partitions built side by side; the clone's run found them built.

.. code-block:: text

   step                 start  end    result
   flow-partitions      15:16  17:05  pass: slice-22 (8 threads), order-8 (3 threads)
   signoff-crt_order    17:05  17:16  SIGNOFF PASS crt_order: 26 passed
   signoff-crt_slice    17:05  17:49  SIGNOFF OPEN crt_slice: 26 passed; open: electrical
   flow-top             17:05  19:33  pass: top-24 (14 threads)
   signoff-crt_top      19:33  running when this record was written

The top's run had reported slack and electrical OPEN and 20 checks PASS, routing, LVS and the
drop included, when this record was written (record top-24); its drc, clocks and last checks,
its verdict, and the own scripts that ``scripts/signoff.sh`` runs after it are not in this
record. The own scripts were run on the same layouts from the working checkout beside the top's
sign-off (record top-24).
