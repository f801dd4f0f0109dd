Comacchio-LB test plan
======================

The top-level testbench ``tb/comacchio_lb_tb.sv`` drives ``comacchio_lb`` at
its ports only. It checks every result and every AHB response against its own
model of the interface specification. A run is selected with
``+test=NAME +seed=N``, and the runs of the sign-off are listed in
``designs/comacchio_lb.json``.

Resets
------

The bench holds ``rst_n`` low for 8 ``clk`` cycles and ``hresetn`` for 6
``hclk`` cycles, the minimum lengths of Reset lengths in the interface
specification, except for the power-on of most runs. The pins move on falling
clock edges, so each is sampled low on exactly that many rising edges.

Two rules are watched in every run, from the pin times and not from the test
that moved the pins:

- A header sampled at or after the first rising edge that sees ``rst_n`` low,
  and less than 256 cycles after the first edge that sees it high again, gives
  no result. Results must resume for headers sampled 268 cycles after that
  edge, which allows for the synchronizer, the slices' reset register and the
  ready registers.
- While the AHB side is in reset, from the third ``hclk`` edge that samples
  ``hresetn`` low until E2 after its release between E0 and E1, an IDLE
  transfer gets a zero-wait OKAY and an address phase gets the two-cycle
  ERROR and has no effect. The first transfer carried out has its address
  phase at E3. The bench's interconnect gives ``ahb_hready`` from the slave
  only while the slave owns the data phase. A core register access whose
  address phase comes while the core is surely in reset or clearing gets the
  two-cycle ERROR response and no other wait state. We take the core to be
  surely in reset once ``rst_n`` has been low for 3 ``clk`` and 3 ``hclk``
  cycles, and until 256 ``clk`` cycles after it rises. ID, STATUS and SCRATCH
  answer OKAY with no wait state at all times.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - clause
     - run
     - check
   * - ``rst_n`` alone does what the specification lists
     - ``reset_core``, ``reset_both`` round 1
     - Headers in flight and during clearing give no result. STATUS reads 0
       during clearing. Afterwards ROLES, AGING and INJECT read their reset
       values, every counter and every MAP word read 0, learned sessions
       miss, and SCRATCH keeps its value.
   * - ``hresetn`` alone does what the specification lists
     - ``reset_ahb``, ``reset_both`` round 2
     - SCRATCH reads 0. AGING, INJECT, ROLES, the MAP words, the counters and
       the table keep their contents, and every header keeps its result. A
       core access cut by the reset reads back as carried out or not.
   * - No port accepts a transfer while the logic behind it is in reset
     - every run
     - The two rules above, at the header input and at the AHB port.
   * - Each reset alone, in mid-traffic
     - ``reset_core``, ``reset_ahb``
     - ``rst_n`` falls 300 cycles into 1,500 back-to-back headers, and
       ``hresetn`` falls 200 cycles into 3,000. Checks as in the first two
       rows.
   * - An access in the first cycle after each reset ends, header input
     - ``reset_core``, ``reset_ahb``
     - A header is sampled in every cycle across each release. After
       ``rst_n`` the results resume within the bound above, and after
       ``hresetn`` no result is lost.
   * - An access in the first cycle after each reset ends, AHB port
     - ``reset_core``, ``reset_ahb``
     - A ROLES read starts in the first ``hclk`` cycle after ``rst_n`` rises
       and gets ERROR at once. After ``hresetn`` an access with its address
       phase at E1 or E2 gets the two-cycle ERROR and one at E3 is carried
       out.
       This is an ID read once, and a MAP or SCRATCH read after every reset
       of the sweep below.
   * - Minimum length, each reset alone
     - ``reset_core``, ``reset_ahb``, ``reset_both`` rounds 1 and 2
     - Every ``rst_n`` pulse of ``reset_core`` and every ``hresetn`` pulse of
       ``reset_ahb`` has the minimum length. Checks as in the first two rows.
   * - Minimum length, both resets together
     - ``reset_both``
     - The power-on, rounds 0 and 3, and the sweep below assert both pins in
       the same cycle at their minimum lengths. Afterwards ROLES, AGING,
       INJECT, SCRATCH and the MAP words read their reset values.
   * - From a random start state
     - ``reset_both``
     - Each round stops after 100 to 700 random cycles of traffic with new
       sessions, aging and AHB activity (MAP and SCRATCH writes, counter and
       ROLES reads, INJECT armed), with a full stash in round 1, and the
       reset cuts whatever AHB access is in flight. The power-on holds both
       resets at their minimum lengths from the first edge. The sign-off's
       gate-level runs start it from random and all-ones states.
   * - In each cycle of a transfer between the clocks, ``rst_n``
     - ``reset_core``
     - ``rst_n`` falls in each ``clk`` cycle of a MAP write and of a counter
       read, from the address phase to 4 cycles after the transfer ends. The
       access ends OKAY or ERROR, and the MAP word reads 0 afterwards.
   * - In each cycle of a transfer between the clocks, ``hresetn``
     - ``reset_ahb``
     - ``hresetn`` falls in each ``hclk`` cycle of a MAP write, a ROLES read
       and a counter read, until 4 cycles after the transfer would have
       ended, which covers the acknowledge falling. The MAP word holds the
       old or the new value, and SCRATCH reads 0.
   * - A write at each edge after ``hresetn`` behind an interconnect
     - ``reset_ahb``
     - 42 pulses of 6 ``hclk`` cycles with traffic running. Each is followed
       by a word write to SCRATCH, AGING or a MAP word, or a COMMAND SWAP,
       with its address phase at E1, E2 or E3, at four ``hclk`` phases, and
       a read-back. IDLE transfers with HSEL high or low come first. E1 and
       E2 get the two-cycle ERROR and the old value reads back, E3 ends OKAY
       and the new value reads back, and every IDLE gets a zero-wait OKAY.
   * - In each cycle of a transfer between the clocks, both
     - ``reset_both``
     - Both pins fall in each ``clk`` cycle of a MAP write, from the address
       phase to 4 cycles after it ends. ``hresetn`` moves 5 ps after the
       ``clk`` edge so that it never meets an ``hclk`` edge. The MAP word
       reads 0 and SCRATCH reads 0 afterwards.
