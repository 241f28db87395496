.. ===========================================================================
.. mutant_baseline.rst  Mutant check that could not start
.. ===========================================================================

=====================================
Mutant check that could not start
=====================================

The mutant check reads the RTL through Yosys and runs every bench run on
that reading with no mutant on before it draws any. All twelve runs failed
there, while the same RTL passed in the bench check. The first miss was in
the workload run at cycle 17,499: ``det_data`` 0000 with ``det_valid`` 11
against the model's e1b5.

The cause was one line of the register unit's sample side, the write of a
32-bit staging word at a variable offset
(``tapset_wdata[32*command_address[2:0] +: 32]``). Yosys turns it into a
part-select with a negative base, which Verilator 5.046 evaluates as zero,
so only staging word 0 was ever written and every tap set loaded almost
all zeros. Icarus ran the same Yosys output correctly. The line is now a
loop over the eight words with a decoded select, which is the same logic in
a form that every reader takes alike.

.. table:: Mutants before and after

   =============================  ===========  ===========  ==========
   Figure                         Before       After        Bar
   =============================  ===========  ===========  ==========
   caught over all modules        no start     28 of 30     26 of 30
   caught in control logic        no start     18 of 20     14 of 20
   =============================  ===========  ===========  ==========

The four survivors of the default draw change nothing that a port shows:
the test enable of the output stage's gate (every register behind it has
its own enable), ``acquire`` out of reset for one cycle before any pair
arrives, a side clock kept running in a reader-B-only read, and a pending
slip during the drain, which cannot be carried then.
