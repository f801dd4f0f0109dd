Slice testbench against the mutant survivors, run bench_slice_mutants
=====================================================================

The slice's whole sign-off run ``signoff_r8`` passed its mutant bars (27 of
30, and 18 of 20 in control logic) with five survivors:

.. code-block:: text

   survivor 11 (all): rtl/lb_slice_stash.sv:160: u_engine.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_stash.head_mask_q
   survivor 19 (all): rtl/lb_slice_engine.sv:521: bit 0 of the value after 'if (grant && aging_op_q) begin' stuck at 1, in the logic of u_engine.moves_q (Yosys's $mux, pin Y, bit 0 of 3)
   survivor 31 (all): rtl/lb_slice_used.sv:61: u_used.set_group[20] inverted in 'set_group[g] && set_lane[j]', in the logic of u_used.g_group[20].bits_q
   survivor 94 (control): rtl/lb_slice_engine.sv:388: u_engine.written_old_q inverted
   survivor 103 (control): rtl/lb_slice_engine.sv:521: the case match for 'if (grant && aging_op_q) begin' inverted, in the logic of u_engine.written_old_q

Sign-off tests the slice through the top's testbench, as
``comacchio_lb_tb.dut.u_slice0``. We wrote each mutant into a copy of the RTL
outside the checkout, as the change that the mutant check's netlist makes,
and ran the slice's own testbench (``tb/lb_slice_tb.sv``) on it. As it
stood, that testbench passed on all five.

Why they survived
-----------------

.. list-table::
   :header-rows: 1

   * - mutant
     - effect
     - why no run saw it
   * - 11
     - The stash's oldest-first mask keeps its value through a reset.
     - It shows only when two stash entries of one key hold different
       blades on both sides of the head's old position. No run reset with
       the head away from slot 0, and none held two such entries.
   * - 19
     - Walks park after at most 5 writes instead of 8 (4 in the stepped
       walk of the testbench).
     - Every entry stays in a row, the engine or the stash, so lookups with
       the key's own buckets give the same answers.
   * - 31
     - Hits in way 1, bank 0, rows 128 to 159 no longer set the used bit.
     - The aging test kept one key, at a random row.
   * - 94
     - A written entry leaves the engine one cycle after its write instead
       of two.
     - A lookup with the key's own buckets that compares in the second
       cycle already reads the new row. Only a lookup whose buckets miss
       the row sees the engine register alone.
   * - 103
     - As 94, for a write whose hold starts while the previous write's hold
       is still running (second and later moves of a walk).
     - As 94, and the walk held every access apart, so no hold overlapped
       the next one.

None of the five is equivalent at the slice's ports. Each got a check that
kills it.

Checks added
------------

- Probes. A probe is a lookup with buckets in way 0 bank 1 and way 1 bank 0,
  where no key of the walk can sit, so it never blocks the walk and finds a
  walking key only in the engine or the stash. In the walk, the probe that
  grants each write compares in the second cycle after it and must hit
  (94). The displaced entry is probed in the next cycle, which also grants
  its read at once, so the next write starts while a hold is running (103).
  That probe must hit, which fails when the walk has stopped early (19).
  After the walk every key is probed and must miss, so nothing is left in
  flight.
- Stash order after a reset. The walk now begins with a reset that leaves
  the stash head at slot 14 after one full turn (depth plus 14 learns, with
  the depth of 21 measured by the stash test, which now runs first). During
  move 2 a new key A and a second learn of the last victim with buckets
  that miss its row take slots 12 and 13, and move 8 parks the victim in
  slot 14. While A waits for its first read, six lookups of the victim must
  get the second learn's blade, from the older slot (11).
- Aging in every block of 32 rows. The aging test keeps one key in each of
  the 32 blocks (way, bank and row bits 7 to 5), way 1 keys behind a blocker
  in their way 0 bucket, and hits all of them every 432 cycles for 60 rounds
  with an age limit of 2 (31).

Requests in reset
-----------------

The slice's request port has no ready of its own, and ``rsp_ready`` tells
the top when the slice takes lookups. The testbench now checks that:

- ``rsp_ready`` is low from the second edge of a reset on, because the slice
  registers ``rst_n`` once,
- a request sampled while ``rst_n`` is low or ``rsp_ready`` is low gives no
  response and no event four edges later.

The reset test offers a new learning request in every cycle of the 8-cycle
reset and of the 257-cycle clearing, and sends a learn in the first cycle in
which ``rsp_ready`` is high. The learn must be taken, a lookup of the same
key one cycle later must hit through the bypass, and a lookup of the last
refused key must miss. Two broken copies show the checks fail:

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - first failing line
   * - 900
     - ``valid_s1 <= req_valid`` in the reset branch of ``lb_slice``
     - ``BENCH FAIL at edge 40375: request taken in reset or before ready``
   * - 901
     - ``assign ready = ready_q | ~rst_n`` in ``lb_slice_engine``
     - ``BENCH FAIL at edge 9: rsp_ready high in reset``

In 900 the request offered on the edge at which ``rst_n`` is first sampled
high still meets the slice's registered reset, loads the request register
and comes out as a response.

Two further changes: the scoreboard now judges outputs only once the first
reset has acted, and a failing run ends with ``BENCH FAIL N failures``. The
old testbench failed from a random start (``+verilator+seed+1
+verilator+rand+reset+2``) with ``BENCH FAIL at edge 1: response or event
without a request``. The new one passes from seeds 1 to 5 and from all ones.

How it was run
--------------

``B`` is the build folder outside the checkout, holding ``rtl_true`` (a copy
of ``rtl/``) and one edited copy for each mutant. Each build ran from the
checkout's root:

.. code-block:: text

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 3 \
     --x-initial unique --x-assign unique --top-module lb_slice_tb \
     --Mdir B/final/VARIANT/obj -o lb_slice_tb tb/models/*.sv \
     RTL/lb_sram_256x128.sv RTL/lb_clock_gate.sv RTL/lb_sync.sv RTL/lb_reset_sync.sv \
     RTL/lb_slice_hash.sv RTL/lb_slice_check.sv RTL/lb_slice_used.sv \
     RTL/lb_slice_stash.sv RTL/lb_slice_engine.sv RTL/lb_slice.sv tb/lb_slice_tb.sv
   B/final/VARIANT/obj/lb_slice_tb +period_ns=0.84

``RTL`` is ``B/rtl_true`` or ``B/mN/rtl``. The edits in the copies:

.. list-table::
   :header-rows: 1

   * - mutant
     - edit
   * - 11
     - ``head_mask_q`` moved to its own ``always_ff`` that updates on
       ``pop`` with no reset
   * - 19
     - ``moves_q[0] <= 1'b1`` at the end of the ``WRITE`` branch
   * - 31
     - ``if ((set_group[g] ^ (g == 20)) && set_lane[j])``
   * - 94
     - the register renamed ``written_old_r``, ``written_old_q =
       ~written_old_r`` for every reader, and ``written_old_r <=
       written_old_q`` as its hold
   * - 103
     - ``written_old_q <= 1'b0`` taken out of the ``WRITE`` grant and made
       in every other state on ``grant`` when neither of the first two
       ``WRITE`` conditions holds

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - first failing line
     - last line
   * - true
     - 
     - ``BENCH PASS``
   * - 11
     - ``BENCH FAIL at edge 4649: key 7e1d2b4a0d7b427a5a5a2445 gave hit 1
       blade 58, expected hit 1 blade 4b``
     - ``BENCH FAIL 6 failures``
   * - 19
     - ``BENCH FAIL at edge 4628: key 7e1d163b3b3ef3a35a5a1934 gave hit 0
       blade 66, expected hit 1 blade 55``
     - ``BENCH FAIL at edge 4655: key 7e1d2b4a0d7b427a5a5a2445 gave hit 1
       blade 58, expected hit 1 blade 4b`` (tenth failure)
   * - 31
     - ``BENCH FAIL at edge 28183: key 7e1d7009d53437815a5a7f06 gave hit 0
       blade 00, expected hit 1 blade d4``
     - ``BENCH FAIL at edge 32071: key 7e1d7009d53437815a5a7f06 gave hit 0
       blade 00, expected hit 1 blade d4`` (tenth failure)
   * - 94
     - ``BENCH FAIL at edge 4597: key 7e1d064690059e965a5a0949 gave hit 0
       blade 66, expected hit 1 blade 50``
     - ``BENCH FAIL 8 failures``
   * - 103
     - ``BENCH FAIL at edge 4604: key 7e1d066e48b0a37e5a5a0961 gave hit 0
       blade 66, expected hit 1 blade 51``
     - ``BENCH FAIL 4 failures``
   * - 900
     - ``BENCH FAIL at edge 40375: request taken in reset or before ready``
     - ``BENCH FAIL 2 failures``
   * - 901
     - ``BENCH FAIL at edge 9: ready after 0 cycles, expected 257``
     - ``BENCH FAIL at edge 21: miss of key 7e1d00023c6ef3725a5a0f0d
       neither learned nor dropped`` (tenth failure)

Blade 66 is the probe's map blade, so the probe missed. Blade d4 is the
kept key of block 20. Every mutant also fails from all ones
(``+verilator+rand+reset+1``) and from a random start
(``+verilator+seed+2 +verilator+rand+reset+2``).

The slice testbench is one run. On a shared machine, five runs each:

.. list-table::
   :header-rows: 1

   * - testbench
     - simulated
     - wall time, median of 5
   * - before
     - 31 us
     - 0.21 s
   * - after
     - 34 us
     - 0.33 s

Not checked
-----------

- The sign-off's mutant check does not run this testbench, because
  ``signoff/lb_slice.toml`` lists no extra bench, so these kills do not
  count in its figures until the slice testbench is added there. The bench
  entry of ``designs/lb_slice.json`` runs the top's testbench and already
  has twelve runs, so no run was added to it.
- The sign-off's mutant check was not run again. The mutants were run only
  as the source edits above, which follow the change in the check's
  mutated netlist.
- The interface specification's slice port table does not say that a
  request offered before ``rsp_ready`` is dropped. The testbench expects
  that, as the RTL does.
- Only the default ``STASH_DEPTH`` of 21 was run.
