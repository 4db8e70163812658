Slice size and the spline evaluations
=====================================

The complete slice was synthesized before fixing ``SPLINE_EVALS``, to set it
from the cell count as the specification asks.

.. list-table::
   :header-rows: 1

   * - synthesis
     - SPLINE_EVALS
     - cells
     - flops
     - cell area (um2)
   * - Yosys generic ``synth``
     - 4
     - 64,430
     - 5,735
     -
   * - Yosys generic ``synth``
     - 1
     - 56,011
     -
     -
   * - ORFS, ASAP7 LVT and SLVT, ``-noabc``, hierarchical
     - 4
     - 81,073
     -
     - 10,499 (with both SRAMs)
   * - ORFS, ASAP7 LVT and SLVT, ``-noabc``, hierarchical
     - 1
     - 66,654 (63,273 without buffers and ties)
     - 5,555
     - 8,234 (cells only)

Each of the 16 Farrow streams maps to about 3,600 cells and each spline
evaluator to about 4,300, so the 60 multipliers of the planned slice hold
most of it. One evaluation per slice comes nearest the estimate of 26,000
cells, so ``SPLINE_EVALS`` is 1. The slice still stands at about 2.5 times
the estimate: 48 multipliers remain in the Farrow array, whose bit-exact
function the specification fixes, and no cell was cut or added to move the
count. It is within the sign-off size bar (1.5 times the planned 52,000
cells).

The stepping rule for one evaluation moves mu by at most one step of 2^-8
symbol against four evaluations in the model's tests.
