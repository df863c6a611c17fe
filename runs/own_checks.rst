Reset and scan flush simulations
================================

Two of the project's own sign-off checks simulate the design at its ports. ``make
check-reset-x`` runs the RTL from reset in a four-state simulator and fails on any unknown
control output. ``make check-scan-flush`` shifts a pattern through every chain of the placed
netlist. Each prints its progress and ends on a line ``N passed, M failed``, and each has a
``-fails`` target that runs it on a bad input from tests/cases/ and passes only when the check
fails there.

Reset simulation
----------------

Icarus Verilog 13 does not accept several forms that the RTL uses (packed-array parameters in
the CRC, enum assignments from a conditional, variable selects into packed arrays in
``always_comb``). The check therefore elaborates the files of the design description with
Yosys's SystemVerilog front end, runs ``proc``, and simulates the written Verilog in Icarus.
Processes become registers and multiplexers, which pass an unknown select on as unknown, so the
simulation is at least as pessimistic as the RTL. The macros are the kit's models with the
write corrected and the specify block removed, and the clock gate is a behavioral latch model,
all written under build/checks/ at run time.

The testbench (tests/reset_x/ifs_reset_x_tb.sv) drives every input to a known value from time
zero, with ``clk`` at 1 ns and ``reg_clk`` at 10 ns. It runs three resets, each at the
specification's minimum length:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Phase
     - Sequence
   * - power-on
     - ``por_n``, ``rst_n`` and ``reg_rst_n`` low from time zero, ``reg_rst_n`` released after 8
       ``reg_clk`` periods and the other two after 1,030 ``clk`` cycles. Then ID is read and a
       service of core 0 is requested.
   * - ``rst_n`` alone
     - Asserted for 1,030 cycles, 200 cycles into core 0's spill, while cores 1 to 3 issue and
       complete fabric IDs. A register read follows in the first ``reg_clk`` cycle after it, then
       a BIST start.
   * - ``reg_rst_n`` alone
     - Asserted for 8 periods from the cycle in which a register read is raised. The caught read
       must be acknowledged only after the pin rises, and BRIDGE_STATUS then reads 1 (CAUGHT).

Every output is sampled in the middle of every ``clk`` cycle, from 16 ``clk`` cycles after
time zero for the ``clk`` domain and 4 ``reg_clk`` periods for ``reg_ack``, by which time the
synchronized resets have acted. Control outputs fail on any unknown or floating bit. Data
outputs are only reported, because each is qualified by a control output that is checked:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Data output
     - Qualified by
     - Cycles unknown (power-on, ``rst_n``, ``reg_rst_n``)
   * - ``cK_fill_data``
     - ``cK_fill_valid``
     - 1,449, 1,360, 250
   * - ``cK_test_in``
     - ``cK_test_shift``
     - 0, 0, 0
   * - ``fab_req_addr``
     - ``fab_req_valid``
     - 1,449, 1,360, 250
   * - ``reg_rdata``
     - ``reg_ack``
     - 1,061, 0, 0

The script also holds the output ports of ``ifs`` to its two lists, so a new output must be
listed as control or data before the check passes.

Result on the current RTL: 122 passed, 0 failed, in about 7 s (39 control outputs in each of
the three phases, four checks that the activity took place, and the port list).

The failing case (tests/cases/reset_x_unreset_fill_valid.patch) removes the reset of the
fill-valid output register from a copy of the core port. ``make check-reset-x-fails`` gives:

.. code-block:: text

    FAIL control c0_fill_valid after power-on: unknown in 1018 cycles from 16000 ps
    FAIL control c1_fill_valid after power-on: unknown in 1018 cycles from 16000 ps
    FAIL control c2_fill_valid after power-on: unknown in 1018 cycles from 16000 ps
    FAIL control c3_fill_valid after power-on: unknown in 1018 cycles from 16000 ps
    118 passed, 4 failed

Scan flush
----------

OpenROAD reads the placed database (3_place.odb), writes its netlist without the tap cells
under build/checks/scan_flush/, and traces each chain from ``scan_in[i]`` through SI pins,
buffers and inverters to a ``scan_out`` port. The trace must agree with the stitcher's report
(reports/scan_chains.txt) in length, first and last flop, and the netlist's scan flop count
must equal the flops on the report's chains. The simulation uses Verilator with 4 threads, cell
models that Yosys's ``read_liberty`` writes from the Liberty functions of the three Vt
libraries, the corrected macro models and the clock gate model.

With ``scan_en`` and ``scan_mode`` at 1 and both clocks at 100 MHz, all 32 chains shift at once
for 1,044 cycles (twice the longest chain plus 96). Each chain gets its own sequence: 64
alternating bits, a walking one at a cycle of its own, then seeded random bits. Because SDFH has
only QN, every flop inverts, so a chain of L flops with W inverters in its wiring gives back
each bit L cycles later, inverted when L + W is odd. Every output bit from cycle L on is
compared. On a mismatch the script finds which ``scan_in`` and delay the output follows instead.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Flops
     - Inverted
     - Result
   * - 0 to 29
     - 474 each
     - no
     - 571 bits each, all correct
   * - 30
     - 446
     - no
     - 599 bits, all correct
   * - 31 (``reg_clk``)
     - 86
     - no
     - 959 bits, all correct

Result on the placed design: 65 passed, 0 failed (14,752 scan flops), in about 2 min 10 s, of
which the Verilator build takes 2 min.

The failing case (tests/cases/scan_swapped_flops.tcl) swaps the SI nets of the 100th flop of
chain 3 and the 300th flop of chain 7 in the database before the netlist is written.
``make check-scan-flush-fails`` gives:

.. code-block:: text

    FAIL structure chain 3: report has 474 flops ..., netlist has 274 ... ending at scan_out[7]
    FAIL structure chain 7: report has 474 flops ..., netlist has 674 ... ending at scan_out[3]
    FAIL flush chain 3: 309 of 571 bits wrong after 474 cycles; scan_out[3] carries scan_in[7] after 674 cycles
    FAIL flush chain 7: 276 of 571 bits wrong after 474 cycles; scan_out[7] carries scan_in[3] after 274 cycles
    61 passed, 4 failed

What these runs do not cover
----------------------------

Every chain of this placement has an even length and no inverter in its wiring, so the
inverted case of the flush comparison has not been exercised on a real chain. The flush runs
on the placed netlist before clock tree synthesis, in two-state simulation with zero delays.
It checks shifting only, not capture. The reset simulation checks the RTL as elaborated by
Yosys, not the RTL source in Icarus directly, and it does not check the values of the outputs,
which the testbench does.
