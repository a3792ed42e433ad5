Monocacy-MCC documents
======================

Monocacy-MCC is the multicast copy-request coalescer of a GPU processing
cluster, built in ASAP7 for 1.1 GHz (1.0 GHz up to release 1.2). Its
documents, in the order in which a new reader would take them:

*Monocacy-MCC interface*
   What is seen at the ports and in the configuration registers, with the
   outcome wherever requests meet. It is the contract that the bench checks.

*Monocacy-MCC specification*
   The plan, with the units, partition boundary, pipelines, credits,
   sustained rates, clocks, floorplan, timing budgets, power and scan.

*Monocacy-MCC design review*
   The failing cases found in the plan, their fixes and the tests that cover
   them.

*Monocacy-MCC protocol models*
   The Murphi models of the merge, issue, buffer, credit and completion rules,
   and what they leave out.

*Monocacy-MCC integration notes*
   What the chip around the block must provide, the pins, and the views that
   are handed over for both steppings.
