Mutant check and the RTL as Yosys reads it
==========================================

The first ``signoff run --only mutants`` stopped before drawing any mutant::

   error run: with no mutant on, run test=workload of cjt_reconstructor_tb does not pass on the RTL as Yosys reads
   it: BENCH FAIL, after: ERROR: workload at 972 ns (cycle 972): segment 0 beat 0: expected 00001cde66e91ef6 ...

The bench passed on the source RTL in Verilator. Each unit was then read by Yosys with the same commands as the
mutant check and simulated in place of its source, one at a time. Only ``cjt_report_parser`` failed. Mapping the
parser's single ``$shiftx`` cell to gates before writing it out made the failure disappear, while mapping ``$shift``
or ``$shl`` did not. The ``$shiftx`` came from a write into a variable part select of the coefficient packer
(``pack_buffer[16 * group_count[1:0] +: 16] <= coefficient``). Yosys writes it back as a 64-bit part select of a
16-bit vector at a negative offset, and Verilator evaluates that select wrongly.

The packer now writes its four slots under constant indices, which is the same function. The parser read by Yosys
then passed the workload, and the full bench still passes on the source RTL.
