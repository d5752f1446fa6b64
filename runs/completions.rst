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

The trial RTL was run on ``full_words_every_port`` alone, not on the run
list, coverage or mutants. No netlist was simulated, because the RTL did not
change.
