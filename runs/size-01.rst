Run size-01: cells per operator
===============================

The unit report of synthesis flattens the operators into their units, so it
gives no figure per multiplier, adder or table. ``runs/size_by_operator.py``
runs the synthesis script of the frozen RTL (RTL of commit dd3f77b, the
netlist of route-06) once more with every ``mgu_fmul`` and ``mgu_fadd``
instance and each generated table kept as a module of its own, at one
thread. The list is in ``runs/size-01/operators.txt``.

.. list-table::
   :header-rows: 1

   * - unit
     - flat (route-06)
     - operators kept apart
   * - decode
     - 7,000
     - 7,275
   * - lanes
     - 46,638
     - 49,896
   * - renormalization and encode
     - 23,677
     - 27,380
   * - total
     - 85,918
     - 93,153

Each lane multiplier is 1,930 cells with 91 flops, each lane adder 1,514
with 88, and the 16 by 16 products of renormalization 1,825 with 94. Kept
apart, optimization cannot cross an operator's ports, so the kept run counts
7,235 more cells than the flat netlist. The specification's section on the
planned size derives the per-unit difference from these figures.

Not run: the operators were not timed or placed apart, and decode was not
broken down.
