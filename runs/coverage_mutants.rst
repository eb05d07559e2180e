Coverage and mutants
====================

The sign-off command's coverage and mutant checks need every run of the bench
to pass. With ``test=skew_over`` a listed miss, the block's own configuration
reports neither (both stand open in ``signoff/pending``). ``make
coverage-passing`` and ``make mutants-passing`` run the same two checks of the
same command on a configuration that ``scripts/passing_config.py`` writes under
``build/passing/``: the block's configuration with the runs that
``signoff/pending`` lists as failing left out (only ``test=skew_over``) and
under another name, so that the block's rows do not apply to it. These figures
are measurements for the tests, not the sign-off.

First measurement
-----------------

At commit 435767e, on the ten runs other than ``test=skew_over``:

* coverage: 98.93% of lines (924 of 934) and 97.89% of branches (417 of 426);
* mutants: 28 of 30 caught over all modules and 16 of 20 in control logic
  (the bars are 85% and 70%), with six survivors.

Each survivor was read against the RTL:

==========  ===============================================================  =================================================
mutant      change                                                           answer
==========  ===============================================================  =================================================
16          ``reset_sync``: the test-mode branch of ``u_pointer_reset1``     No run set test_mode. New run ``test=test_mode``:
            inverted                                                         the whole stream with test_mode = 1 and
                                                                             scan_en = 0, every reset pulsed at its pin.
93          ``u_tmpl1.row_hit`` stuck at 0 (the cancellation of a            The collision trials wrote only lane 0's words.
            write-back by an APB write, lane 1)                              Channel 5 of every lane now carries a constant
                                                                             sample, and the 112 trials take the lanes in turn.
97          ``u_lane0``: the channel count and tag check keep running while  The bench sent the stream on through a lane reset,
            the lane is in reset                                             which kept the count in step. A lane in reset now
                                                                             sends words with tags out of step and no marker.
98          ``u_apb.local_write`` stuck at 1 for the configuration           Reads drove PWDATA to zero and no register was
            registers (a register written whenever its address is on the     read twice. Reads now carry a value that no
            bus)                                                             register holds, and ``test=apb`` reads each
                                                                             configuration register twice.
22          ``u_corr0.read_age[2]`` stuck at 1: the drain count after a      Not caught, and no test can catch it (below).
            window closes is skipped
102         ``u_tmpl2.idle_edge`` also true in slot cycle 2: a window        Not caught, and no test can catch it (below).
            access can take the port in the write slot of a row that
            writes nothing
==========  ===============================================================  =================================================

Second measurement
------------------

At commit c648f83, on the eleven runs other than ``test=skew_over``
(``make coverage-passing`` and ``make mutants-passing``):

::

  PASS  coverage     3 of 3 items passed
          pass lines: 98.929 % (at least 90), 924 of 934 covered
          pass branches: 98.592 % (at least 90), 420 of 426 covered
  PASS  mutants      2 of 2 items passed, 218 s
          pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
          pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 2 set aside)
          note: survivor 22 (all): rtl/correlator.sv:274: u_corr0.read_age[2] stuck at 1 ...
          note: survivor 102 (control): rtl/noise_template.sv:63: '!row_stage[1]' stuck at 1 ...

Mutants 16 and 93 were caught by ``test=test_mode`` and ``test=apb``, 97 by
``test=realign`` and 98 by ``test=apb``. The new run also reaches the
template pipeline's bypass (its first lines are 1 to 3 words long), which no
run reached before.

The two survivors
-----------------

These were worked through from the RTL; no simulation or proof settled them
(the command's own proof did not finish within its minute).

* 22: ``drain_done`` needs the correlator's issue, select and multiply stages
  to be empty. Counting the edges from the first cycle in which the multiply
  stage is empty (cycle m + 1 after a last multiply in cycle m), the last
  write-back passes the sum stage and the write register and is sampled by
  port B at edge m + 3. Without the count, ``drained`` is registered at edge
  m + 2, the result unit swaps banks at m + 3, its read enable is registered at
  m + 4 and port A samples the first read at m + 5, still after the last
  write-back. The count is the margin of finding DR-1 and cannot be seen at the
  ports (the design review table says so).
* 102: a window access that takes the port in slot cycle 2 does so only when
  that row writes nothing back (``update_pending`` low), so no write is lost
  and no read sees another value; only the core cycle of the answer moves, and
  the interface leaves the wait states of a window access free.

Third measurement
-----------------

The second measurement left the QUEUED state of the APB logic unreached: a
core access that must wait for the answer of one cut by presetn, which the
interface promises (section Where requests meet, presetn in mid-transfer).
``test=resets`` now ends with twelve 3 ns presetn pulses just after a window
write has been launched. The master holds its transfer, the APB logic takes it
up again once it runs and must wait for the access in flight; six of the
pulses are followed by a core reset at swept times, under which all six taken-up
transfers ended with PSLVERR and left their word unchanged. Both simulators
pass the run. Coverage then (``make coverage-passing``):

::

  pass lines: 99.358 % (at least 90), 928 of 934 covered
  pass branches: 99.061 % (at least 90), 422 of 426 covered

Not covered
-----------

The four branches that no run reaches (coverage/uncovered.txt):

* ``core_regs`` default of the access decode: the two-bit operation code has
  four defined values.
* ``correlator`` accumulator bypass: needs two rows of one channel fewer than
  three rows apart inside a window, which only lines shorter than 16 words give;
  the specification defines windows for lines of 16 words or more, and the
  case generator rejects such windows, so this bypass is not tested.
* ``slot_timer`` period clamps (two branches): the loop's period sum leaving
  its range, which needs frame periods far outside the FRAME register's use.
