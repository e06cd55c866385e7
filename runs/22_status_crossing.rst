Status and configuration crossing after a reset
================================================

Two faults were found in the register file's handshakes (rtl/bcr_apb.sv) after release 2.0 and the
power release's RTL had been laid out. Both affect status only. The pixel data was correct.

- After presetn alone, the status view was cleared and first loaded at the third pclk edge after
  presetn's synchronizer released (P3), while the slave takes transfers from P1. Reads of STATUS,
  ERRORS and ACTIVE whose access phase ended at P1, P2 or P3 returned zero while the core ran.
- Each side's first take after its own reset loaded the other clock's held word at a fixed edge,
  without a toggle change behind it: the status view at P3, and the core's decay and conf_min at the
  third clk edge after rst_n's synchronizer released. A send or a CONFIG write a fraction of a
  nanosecond before that edge could be taken while its bits changed, and the send after a core
  reset could then report a configuration that was never written.

The crossing waivers and the constraints' comments said that the held data was taken only after a
toggle change, which was false for these two takes. A two-state RTL simulation cannot show the
second fault, since no bit arrives late there.

The fix
-------

Each handshake now belongs to one reset, which clears it on both sides. The configuration
handshake belongs to presetn and the status handshake to rst_n. Each reset is also released
through a reset synchronizer on the other clock (u_apb_reset_clk on clk, u_core_reset_pclk on
pclk), which clears the receiving side there. A reset of one side alone leaves the other side's
handshake running, so no take after a reset needs to be unconditional.

- The held words (config_value, status_held) have no reset. Each changes only at the edge that
  flips its toggle, so no asynchronous reset can change a word that the other side may be taking.
- Every take waits for a change of the synchronized toggle.
- presetn no longer touches the status view, so STATUS, ERRORS and ACTIVE show the status that the
  core last sent in every access that the slave takes after presetn.
- rst_n no longer touches the core's configuration. The view is cleared synchronously at pclk edges
  while the core is in reset, and takes the core's first send after it.
- The core's decay and conf_min load the reset value synchronously while presetn's clk
  synchronizer holds. The APB side sends CONFIG only at writes, which are at least 80 ns apart.
  CONFIG reads its reset value until the first write after presetn.

The RTL is in 480d1bc and cec1789. The second commit drops a send of the reset value at P1, which
could have been followed by a write one pclk period later, while the core was still taking it.
