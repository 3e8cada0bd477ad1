ECO cell-list cases
===================

``delta_good.v`` is a hand-written cut of the shape that synthesis gives the
first ECO's added logic: a flop, a gate on a bus bit and an output. The other
three are made from it by one edit each: a constant pin connection, an assign
statement, and a bit outside its port's range. ``scripts/test_eco_patch_list.py``
expects the cell list of the first and a refusal of each of the others.
