

Implementation
--------------

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The basis bank chooses the copy of a queued tracker write when the write reaches the SRAM. The tracker reports an update's end one cycle after its last write is accepted, so a swap in the next few cycles could send the last words of the update into the copy that had just become the shadow. A swap between the two writes of a basis load could send both to one copy.
     - serious
     - A bin with a write still queued in the bank, and the bin of a basis load in progress, count as in flight at a swap.
     - No bench run: the window is a few cycles wide and the model can't place a swap in it. Found by reading the RTL.

