Top testbench against the mutant survivors and the reset rules, run bench_top_resets
====================================================================================

The top's sign-off run ``signoff_top_r5`` passed its mutant bars with four
survivors in control logic:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1837 s
           note: survivor 92 (control): rtl/lb_slice_engine.sv:229: u_slice1.u_engine.address_q[9] inverted as the condition of 'row_good_q[address_q[9]]', in the logic of u_slice1.u_engine.target_taken
           note: survivor 93 (control): rtl/lb_core_regs.sv:169: '~map_started_q' stuck at 1 in '(state_q == EXECUTE) & is_map & ~map_started_q', in the logic of u_core_regs.map_req
           note: survivor 96 (control): rtl/lb_counters.sv:68: bit 18 of the value after 'if (!rst_n) begin' stuck at 0, in the logic of u_counters.g_count[17].high_q (Yosys's $mux, pin Y, bit 18 of 24)
           note: survivor 105 (control): rtl/lb_counters.sv:97: 'selected_carry | (carry[c] & select_q[c])' stuck at 0 in 'selected_carry | (carry[c] & select_q[c])', in the logic of u_counters.selected_carry

In the same change the testbench takes up the reset rules of the
requirements. Their mapping to runs and checks is in ``doc/test_plan.rst``.
The RTL is unchanged, and the bench keeps its twelve runs.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - effect
     - outcome
   * - 92
     - In a walk step after the first, slice 1 judges the target row by the
       check bits of the row read in the other way. That row was taken in
       the step before, so its check bits passed, and a target row with
       failing check bits and the valid bit set counts as taken.
     - Killed by ``walk_hazard``.
   * - 93
     - A MAP access requests the map path in all five cycles of EXECUTE
       instead of the first.
     - Equivalent at the ports, argued below.
   * - 96
     - Bit 18 of the upper part of counter 17 (learns of slice 3) never
       becomes 1, so the counter loses 2^26 at its 67,108,864th learn.
     - Not killed, and not equivalent, argued below.
   * - 105
     - The OR chain of the pending carry loses the carries of counters 0 to
       11, so a read of one of them in the cycle after its low byte wraps
       returns a value 256 short.
     - Killed by ``ahb``.

For 92, ``walk_hazard`` now starts with a walk into a corrupted row in every
slice. Five keys are learned in turn, with chosen slice and buckets:

- P takes way 0 row r0,
- C, learned while INJECT is armed, finds r0 taken and is written into way 1
  row r1 with a failing check bit,
- A, whose way 1 bucket is r1, takes way 0 row s0,
- B finds r0 taken and takes way 1 row s1,
- K finds s0 and s1 taken and displaces A, whose walk reads r1.

The true engine writes A over the corrupted entry. After a RETIRE, P, A, B
and K must hit, C must miss, and each slice must count exactly three check
errors (A's lookup, A's insert and the walk all read r1). The mutant moves C
on to r0 with fresh check bits, over P, so P misses and C hits.

For 105, ``ahb`` now sweeps a read of the misses counter of slice 0 across
its carry. Misses of one key on equal maps bring the counter to 255 mod 256.
The read then starts at the same phase of ``hclk`` against ``clk`` in every
trial (42 ``hclk`` cycles are 125 ``clk`` cycles), with the miss that
carries one ``clk`` cycle earlier in each trial, from after the read to
before it. Each read must return the count before or after that miss, and
the sweep must see both.

Mutant 93
~~~~~~~~~

Let E be the first cycle of EXECUTE for a MAP access. ``access_q`` delays a
request by three cycles and ``map_done`` by one more, so ``map_done`` is high
in cycle E+4 and EXECUTE ends there. The mutant adds requests in cycles E+1
to E+4, each with the same word, write flag and data, because ``addr_q``,
``write_q`` and ``wdata_q`` change only when a request is accepted.

- The requests of E to E+2 read the row at SRAM edges E+2 to E+4. The first
  write of a MAP write reaches the SRAM at edge E+5, so all three read the
  row as it was before the access. The requests of E+3 and E+4 meet the
  writes of the first two, the SRAM writes instead of reading, and
  ``ram_read_q`` stays low, so the row register keeps that same row.
- Every merge therefore writes the same value, the old row with the
  addressed word replaced. The five writes land at edges E+5 to E+9 in the
  SRAM of ``role_next_q``, which only a COMMAND access can move.
- ``ahb_rdata`` is loaded in READ, in cycle E+5, from ``map_rdata`` as it
  stands after edge E+5. The mutant reloads ``map_rdata`` at that edge from
  the second request's row, which is still the row from before the access,
  so the read data are the same for reads and for writes.
- ``lb_core_regs`` reaches ACKNOWLEDGE at edge E+7 and IDLE no earlier than
  edge E+8. The next access therefore starts EXECUTE at E+9 at the earliest,
  after the last extra write at edge E+9 has been issued, and sees
  ``map_done`` low (its last extra pulse is in cycle E+8). A following MAP
  access reads the row at edge E+11, and a following COMMAND moves the roles
  at edge E+11.
- Lookups read only the current and previous maps, never the SRAM of the
  next map, so the extra accesses meet no lookup. ``rst_n`` resets the
  sequence register, ``map_done``, the state and the roles on one edge, and
  ``hresetn`` alone does not touch the core side.

What remains are extra SRAM accesses and ``map_done`` pulses inside the top.
In the mutated copy below, a counter added beside the mutant saw 256 to 3,072
repeated requests in each of the twelve runs, and every run passed.

Mutant 96
~~~~~~~~~

Until the upper 24 bits reach 0x40000, bit 18 of their sum is 0 anyway, so
the mutant first differs at count 2^26 = 67,108,864 of the learns of slice 3
after a reset. A slice learns at most one entry a cycle, so a run needs at
least 67 million cycles, 56 ms of simulated time. The bench simulates about
30 us a second on the RTL and about 10 us a second on the sign-off's mutated
netlist, which puts such a run at half an hour or more, against the 40
seconds of all runs together. The mutant is not equivalent, and no bench
within the sign-off's time reaches it. It stays a survivor. The control bar
would still pass with it, at 18 of 20 with 92 and 105 caught, against at
least 14.

Reset checks
------------

- Every run now watches both ports during reset, from the pin times. A
  header sampled from the first edge that sees ``rst_n`` low (the bench
  allowed 4 more cycles before) to the end of clearing must give no result,
  and results must resume within 12 cycles after the 256 clearing cycles
  (they resumed for the header 262 cycles after the release, and the bound
  is 268). ``ahb_hreadyout`` must be low from the synchronized assertion of
  ``hresetn`` to two cycles after its release. A core register access that
  starts while the core is surely in reset or clearing must get the
  two-cycle ERROR with no other wait state, and ID, STATUS and SCRATCH must
  answer OKAY at once.
- ``reset_core``: the reset in mid-traffic has the minimum length of 8
  cycles (it was 10), and the first AHB access now starts in the first
  ``hclk`` cycle after ``rst_n`` rises. Before, it started after a series
  of accesses that outlasted the reset.
- ``reset_ahb``: the ``hresetn`` sweep covers every cycle of the transfer and
  4 more, for the acknowledge falling (16 offsets, 14 before).
- ``reset_both``: round 1 asserts ``rst_n`` alone and round 2 ``hresetn``
  alone, from the same random state as the rounds with both. The AHB
  activity's effects that a reset keeps (MAP words, SCRATCH, INJECT) are now
  modelled, and a cut access is read back. A new sweep asserts both pins in
  each ``clk`` cycle of a MAP write, and the power-on of this run holds each
  reset for exactly its minimum length.

Round 2 first failed with ``slice 0 drops 0, but 1 learned keys were
missing``: INJECT, armed by the activity, survives ``hresetn`` and corrupts
an entry that the model then counted as a dropped learn. While any miss is
allowed, a lost learn no longer counts as a drop.

Three broken copies show that the new checks fail. The old bench missed the
second and caught the third in two runs only.

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - runs that fail, new bench
     - runs that fail, old bench
   * - ``+broken=header``
     - ``in_valid <= hdr_valid & (core_ready | broken_header)`` in
       ``lb_header_in``
     - ``reset_core``, ``reset_both``
     - ``reset_core``, ``reset_both``
   * - ``+broken=core``
     - ``core_register && !ready_sync && !broken_core`` in the IDLE branch
       of ``lb_ahb_slave``, so a core access in reset goes on to REQUEST and
       gets its ERROR one cycle late
     - ``ahb``, ``reset_core``
     - none
   * - ``+broken=ready``
     - ``ahb_hreadyout <= broken_ready`` in the reset branch of
       ``lb_ahb_slave``
     - all twelve
     - ``ahb``, ``reset_ahb``

First failing lines:

.. code-block:: text

   broken=header, reset_core: BENCH FAIL at time 2369640, cycle 2821: result for handle 0136 sampled during reset or clearing
   broken=core, reset_core:   BENCH FAIL at time 2367230, cycle 2818: core register 0014 answered with response 1 after 2 wait cycles while the core was in reset
   broken=ready, reset_ahb:   BENCH FAIL at time 16360, cycle 19: ahb_hreadyout high while the AHB domain is in reset

From random starts the new bench passes: ``reset_both`` with
``+verilator+seed+1`` to ``+verilator+seed+3`` and ``+verilator+rand+reset+2``,
and from all ones (``+verilator+rand+reset+1``), and all twelve runs with
``+verilator+seed+7 +verilator+rand+reset+2``, on a build with
``--x-initial unique --x-assign unique``.

How it was run
--------------

``B`` is the build folder outside the checkout. ``B/rtl_base`` is a copy of
``rtl/``. ``B/rtl_mut`` is a copy in which each mutant and broken change
above is written next to the original and switched on by a plusarg
(``+mutant=92``, ``+mutant=93``, ``+mutant=96``, ``+mutant=105``,
``+broken=NAME``), with none on by default. Mutant 92 is on only in the
instance whose path contains ``u_slice1``, as in the sign-off, and mutant 105
clears the chain after counter 11, the term that the sign-off drew. Each
build ran from the checkout's root with the design's file list taken from
``RTL``:

.. code-block:: text

   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 \
     --top-module comacchio_lb_tb --Mdir B/obj_NAME -o comacchio_lb_tb \
     RTL/lb_sram_256x128.sv ... RTL/comacchio_lb.sv tb/models/*.sv tb/comacchio_lb_tb.sv
   B/obj_NAME/comacchio_lb_tb +test=walk_hazard +seed=12 [+mutant=92] +period_ns=0.84

Every run of the design's list was made on the true RTL, on ``rtl_mut`` with
nothing switched on, and with each switch; the old bench ran on ``rtl_mut``
too.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - runs that fail, new bench
     - last lines of the failing run
   * - true
     - none
     - ``BENCH PASS`` in all twelve
   * - ``rtl_mut``, nothing on
     - none
     - ``BENCH PASS`` in all twelve
   * - mutant 92
     - ``walk_hazard``
     - ``BENCH FAIL at time 4344480, cycle 5172: handle 0019 key
       87aabf1234e13b1f00000000 slice 1 index 2716: got blade 113 hit 0
       error 0, expected (blade 217 hit 1 error 0)`` (the first),
       ``BENCH FAIL 8 errors``
   * - mutant 93
     - none
     - ``BENCH PASS`` in all twelve
   * - mutant 96
     - none
     - ``BENCH PASS`` in all twelve
   * - mutant 105
     - ``ahb``
     - ``BENCH FAIL at time 6660360, cycle 7929: misses of slice 0 read 4352
       across a carry, expected 4607 or 4608``, ``BENCH FAIL 1 errors``

The old bench passed every run on mutants 92 and 105. On the true RTL the
sweep in ``ahb`` met the carry after 17 reads that came before it, and the
walk in ``walk_hazard`` gave the three check errors of each slice.

Run time
--------

All twelve runs, as ``tb/run.sh`` times them, one after the other on the
shared machine (load average 10 to 18). Pairs were run in turn, so the wall
times move with the load more than with the bench.

.. list-table::
   :header-rows: 1

   * - run
     - simulated before (us)
     - simulated after (us)
   * - ``ahb``
     - 8
     - 14
   * - ``reset_ahb``
     - 6
     - 7
   * - ``reset_both``
     - 18
     - 29
   * - ``walk_hazard``
     - 7
     - 10
   * - other eight runs
     - 205
     - 205
   * - all twelve
     - 244
     - 265

.. list-table::
   :header-rows: 1

   * - pair
     - wall time before (s)
     - wall time after (s)
   * - 1
     - 10.3
     - 8.0
   * - 2
     - 8.9
     - 9.2
   * - 3
     - 9.5
     - 10.7

The first measurements, before the pairs, took 14.7 s for the old bench and
8.7 s for the new one, and the final bench took 12.2 s at a load average of
19. Every figure is well under the 40 s of the sign-off.

Not checked
-----------

- The sign-off's mutant check was not run again, nor its bench, gate-level
  or coverage checks. The mutants were run only as the source edits above,
  which follow the change in the check's mutated netlist.
- Mutant 96 is still a survivor.
- The argument for mutant 93 is written, not proved. No formal check was
  run.
- The random starts were run on the RTL only, not on netlists.
- ``runs/README.rst`` has no row for this run.

Weight change count
-------------------

The ``weight_change`` run now counts the packets that the third exit
criterion is about. A session is opened before the change when its first
result read the maps with the roles from before the SWAP, and its previous
blade is the blade of that result. Every later result of such a session whose
map read comes at or after the start of the SWAP's role window is counted.
That takes in results in flight across the change, misses while the maps
disagree, hits on the learned entry and every result after RETIRE.
Exceptions are left out. A counted result on any other blade fails at once,
and a count of zero fails the run at its end. The RTL is unchanged.

We built the bench as above, once with the true RTL and once with each
broken copy, and ran the one test:

.. code-block:: text

   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 \
     --top-module comacchio_lb_tb --Mdir B/obj_NAME -o comacchio_lb_tb \
     RTL/lb_sram_256x128.sv ... RTL/comacchio_lb.sv tb/models/*.sv tb/comacchio_lb_tb.sv
   B/obj_NAME/comacchio_lb_tb +test=weight_change +seed=2 +period_ns=0.84

On the true RTL the run passes, and the summary line before it is the same as
with the old bench:

.. code-block:: text

   weight_change: 933 packets of 120 sessions opened before the change, 933 on their previous blade, 0 elsewhere
   weight_change: 2384 results, 197 exceptions, 141 learns; unconfirmed learn: 112 hit, 0 missed; aging race: 0 hit, 0 missed, 0 cleared; corrupted misses 0, injection misses 0; role change: 31 old, 27 new
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - first failing line
   * - learn off
     - ``assign learn = 1'b0;`` in ``lb_slice``, so no session is learned
       and an old session follows the new map after RETIRE
     - ``BENCH FAIL at time 5133240, cycle 6111: handle 05cd of session
       0453f51d32bfbeb2dd080cd2, opened before the weight change on blade
       234, came back on blade 89``
   * - previous read swapped
     - ``prev_blade`` selected by ``role_cur_6_q`` in ``lb_map_path``, so
       the maps never disagree
     - ``BENCH FAIL at time 4164720, cycle 4958: handle 0168 of session
       fd0624d59e3fddb500000000, opened before the weight change on blade
       63, came back on blade 213``
   * - bench copy, count not armed
     - the line that sets ``change_event`` removed
     - ``BENCH FAIL at time 6358190, cycle 7569: no packet of a session
       opened before the weight change was counted``

Both RTL copies stop at ten errors. The old bench failed on them too, with
``session ... moved from blade 234 to 89`` for the learn and a model mismatch
for the swapped read, so the new check makes the claim countable rather than
catching a fault that was missed before. On the bench copy the count line
reads ``0 packets of 0 sessions``.

All twelve runs pass with the new bench, and each log is the same as before
apart from the new line. ``tb/run.sh``'s loop, run in B with each build in
turn at a load average of 10:

.. list-table::
   :header-rows: 1

   * - pair
     - all twelve before (s)
     - all twelve after (s)
   * - 1
     - 6.3
     - 6.5
   * - 2
     - 7.5
     - 6.3
   * - 3
     - 9.1
     - 7.2

The ``weight_change`` run itself simulates 6 us in about 0.21 s with either
bench.

Not checked:

- In this run no packet of an old session reads the maps inside the SWAP's
  window, because only exception probes are sent there, so the clause for
  results in flight across the change is defined but not exercised. Sending
  old sessions there would need the model to know whether each such packet
  learned, which its visible result does not show.
- Only seed 2 was run. The sign-off's bench, gate-level, coverage and mutant
  checks were not run.
