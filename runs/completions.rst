Completion ready at idle ports
==============================

The bench test ``full_words_every_port`` sends one tile of each of 64
scoreboard words from ports 0 to 3, two a cycle, so the merge runs out of
open-word slots and the four returning ports fill. It also requires
``complete_ready`` to be low at ports 4 to 15 in every cycle in which it is
low at all four returning ports. We ran it alone on the RTL of ``ee48aa6``,
with the run list cut to ``+test=full_words_every_port +seed=11`` for that
run only::

    signoff run signoff/trs.toml --only lock,design,bench --out build/fw_before

It fails (``build/fw_before``)::

    cycle 4735: 64 completions of distinct words taken from cycle 4695 to 4734, complete_ready low at ports 0 to 3 for 4 cycles, high at some idle port in 4 of them
    ERROR cycle 4735: in 4 cycles complete_ready was low at every returning port and high at some of ports 4 to 15, which sent nothing

Cause
-----

``trs_complete`` registers each port's ready from its own buffer
(``running & ~fill_next[1]``). The slot search stalls the scoreboard's merge
stage, which stops ``merge_credit``, and the completion merge stops picking
when its credits run out. Only the buffers of ports that have sent
something then fill, so the idle ports stay ready. This is what the
interface said before the completion rate was bounded to 32 open words. The
later sentence that ready "falls at every port while the merge waits for a
free word" did not match the RTL, nor the same section's promise that a port
takes two completions in two cycles from empty.

To see whether the RTL could follow that sentence instead, we tried a copy
in which every port's ready was also low while the merge's credit count
was zero. The flag was registered from ``credits``, ``pick`` and
``merge_credit``, so no path ran from the slot search to the ports. The new
condition then held, but the bench's own check that an idle port's
``complete_ready`` is high 32 cycles after its last completion failed at all
twelve idle ports (``build/scratch_global_run1``)::

    cycle 4737: 64 completions of distinct words taken from cycle 4695 to 4736, complete_ready low at ports 0 to 3 for 11 cycles, high at some idle port in 0 of them
    ERROR cycle 4723: complete_ready[4] low 87 cycles after the port's last completion

Ports 4 to 15 have sent nothing for more than 40 cycles when the burst
starts, and the test fails unless the returning ports stall at least once.
So no design passes both checks in one run.

Fix
---

The RTL is unchanged. The interface (Completions) now states that a port's
``complete_ready`` follows its own buffer whatever the other ports do, and
that the merge waiting for a free word lowers it only at the ports whose
buffers fill. ``full_words_every_port`` contradicts that and the bench's
idle-port check, so it stays out of the run list and in
``signoff/pending`` until the test is changed. ``full_words``, which
measures the same burst without the idle-port condition, stays in the run
with ``open_words`` and ``dup_repeat``.

Test corrected
--------------

``full_words_every_port`` now checks what the interface states. In every
cycle of the 64-word burst in which ``complete_ready`` is low at all four
returning ports, it must be high at each of ports 4 to 15. The test still
fails when the returning ports never stall, so it cannot pass without
building the case, and it now also notes in how many stall cycles every idle
port was ready. ``full_words`` reports and checks exactly what it did
before.

We ran the corrected test alone on the RTL of ``7e0e066`` in a copy of the
checkout, with the run list cut to ``+test=full_words_every_port +seed=11``
(``build/fw_pass``). It passes::

    cycle 4735: 64 completions of distinct words taken from cycle 4695 to 4734, complete_ready low at ports 0 to 3 for 4 cycles, high at some idle port in 4 of them
    cycle 4735: complete_ready high at every one of ports 4 to 15 in 4 of the 4 stall cycles
    TEST full_words_every_port PASS

To see it fail, we made the credit-gated copy of ``trs_complete`` again. A
flag ``merge_waiting`` is registered as "the next value of ``credits`` is
zero", from ``credits``, ``pick`` and ``merge_credit``, and every port's
``complete_ready`` is also low while it is set. On that copy, with the same
cut run list, the test fails (``build/fw_gated``)::

    ERROR cycle 4723: complete_ready[4] low 87 cycles after the port's last completion
    cycle 4737: complete_ready high at every one of ports 4 to 15 in 0 of the 11 stall cycles
    ERROR cycle 4737: in 11 cycles complete_ready was low at every returning port and low at some of ports 4 to 15, which sent nothing
    TEST full_words_every_port FAIL

The idle-port errors come first, at all twelve idle ports in cycle 4723, as
in ``build/scratch_global_run1``. That check already covers this case in
``full_words``. The test waits 40 cycles after the walk's last completion
before the burst, so ports 4 to 15 are past the 32-cycle limit and must be
ready in every cycle of the burst, not only in the stall cycles.
``full_words_every_port`` states the interface's rule for this case
directly, and whether it stays beside ``full_words`` is still open.

The test is now in the run list, as
``+test=open_words,dup_repeat,full_words,full_words_every_port +seed=11``,
and its row has left ``signoff/pending``, which now has no rows. The whole
run list passes (``build/signoff/fw_run``)::

    PASS  bench        16 of 16 items passed, 216 s
    figures: bench_walk_cycles=4092 bench_access_cycles=6

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - ``build/fw_before``
     - ``ee48aa6``
     - ``full_words_every_port`` fails, 4 of 4 stall cycles with idle ports
       ready
   * - ``build/scratch_global_run1``
     - ``ee48aa6`` with every port's ready gated by the merge's credits
     - the test's condition holds in 11 of 11 stall cycles, the bench's
       idle-port check fails at ports 4 to 15
   * - ``build/fw_bench``
     - ``ee48aa6``
     - the twelve runs of the run list pass, coverage 596 of 596 lines and
       183 of 183 branches, ``bench_walk_cycles`` 4,092,
       ``bench_access_cycles`` 6
   * - ``build/fw_mutants``
     - ``ee48aa6``
     - mutants caught 27 of 30 overall and 15 of 20 in control logic, the
       same draw and survivors as before
   * - ``build/fw_pass``
     - ``7e0e066``
     - corrected ``full_words_every_port`` passes, every idle port ready in
       4 of 4 stall cycles
   * - ``build/fw_gated``
     - ``7e0e066`` with every port's ready gated by the merge's credits
     - corrected ``full_words_every_port`` fails, every idle port ready in
       0 of 11 stall cycles, and the bench's idle-port check fails at ports
       4 to 15
   * - ``build/signoff/fw_run``
     - ``7e0e066``
     - the twelve runs of the run list pass, with
       ``full_words_every_port`` in the run of seed 11,
       ``bench_walk_cycles`` 4,092, ``bench_access_cycles`` 6

The trial RTL was run on ``full_words_every_port`` alone, not on the run
list, coverage or mutants. No netlist was simulated, because the RTL did not
change. With the corrected test we ran only the lock, design and bench
checks, so coverage and mutants were not run again.
