Mutants
=======

The first complete ``signoff run --only mutants`` (commit 9572715) passed both bars with five survivors::

   PASS  mutants      2 of 2 items passed, 859 s
   note: survivor 14 (all): rtl/cjt_reset_sync.sv:22: '!rst_n_in' inverted, in the logic of u_apb_reset.rst
   note: survivor 22 (all): rtl/cjt_config_crossing.sv:32: u_apb_regs.u_config_crossing.resend stuck at 1
   note: survivor 26 (all): rtl/cjt_unpacker.sv:73: 'core_rst || parse_valid || parser_active' stuck at 1, ...
   note: survivor 106 (control): rtl/cjt_config_crossing.sv:49: '!valid_synced' stuck at 1 in 'resend || !valid_synced', ...
   note: survivor 108 (control): rtl/cjt_lane_loader.sv:244: u_unpacker.u_loader.group_two_pass stuck at 1

Two survivors showed gaps in the testbench, and each got a better test:

- Survivor 14 inverts the reset bypass that ``scan_mode`` selects. No run set ``scan_mode``. The run ``+test=apb`` now
  sends its last report with ``scan_mode`` at 1 and ``scan_enable`` at 0, where each reset comes straight from its
  port, and reads the ID register first. With the mutant the APB block stays in reset and the read never completes.
- Survivor 108 makes every lane group take two passes. Every beat is still right, only slower, and the bench printed
  the figure without judging it. The run ``+test=workload`` now fails when ``report_cycles`` exceeds the bound for the
  lane count (6,400 with 16 lanes, 8,200 with 12 to 15). With the mutant the figure is 9,728 and the run fails.

Both were checked by rebuilding the mutant check's own bench with the new testbench and running the two mutants
(``+signoff_mutant=14 +test=apb`` and ``+signoff_mutant=108 +test=workload``). Both runs now fail as they should.

The other three change no output, so no test can catch them:

- Survivors 22 and 106 make the configuration crossing send the word again and again. The core side then rewrites its
  word with the same value, and the copy that a report takes at its first word is unchanged.
- Survivor 26 holds the unpacker's clock gate open. Every register behind the gate has its own enable, so only the
  clock power changes.

The mutant check could not prove these three equal within its time limit. They stay listed as survivors here.

In the full sign-off runs from commit 11603ff on, the same three are the only survivors (93.3% of all mutants and
95.0% of the control mutants caught in the run of 7996167). The resend mutant is numbered 21 there, since the RTL
changes after freeze moved the draw's numbering; its text is the same.
