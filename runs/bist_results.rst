BIST results
============

The memory BIST runs March C- on all 22 SRAM macros at once and reports a sticky fail bit per
macro in BIST_FAIL. These results come from ``make bist-results`` (RTL) and
``make bist-results NETLIST=...`` (gate netlist), both run on commit ed44022 with the
result runs and SRAM plants added to the testbench (the tables mark this as
``ed44022+changes``). The netlist is the final netlist of the first clean-clone
``make signoff`` (commit b1bb77b, whose RTL equals that of ed44022), SHA-256 prefix
56a060318d25. runs/bist_results.csv is written by ``tb/bench_results.py`` from the runs' logs
and keeps one row per macro for the clean run and one row per plant run. The netlist rows
were last written by the ``make signoff`` of release 1.5 (runs/release_1.5.rst), on release
1.3's final netlist (SHA-256 prefix 49031f756807), and name commit 1bab6e5. The same run
wrote runs/eco1_bist_results.csv on the final netlist of ECO 1 (SHA-256 prefix d2004f6c4481),
whose rows equal these netlist rows in every field but the commit and the netlist; the text below describes the
first netlist's runs.

Each run starts BIST over the register port, polls STATE until BIST_DONE, and reads STATE and
BIST_FAIL. The cycle figure runs from the BIST_START acknowledge to the acknowledge of the
first STATE read with BIST_DONE, so it is exact only to one register read (about 80 cycles).
The access count is taken at each macro's ``ce_in`` pin and must be 10 x 256 = 2,560.

Clean BIST
----------

.. list-table::
   :header-rows: 1

   * - Design
     - Macros PASS
     - BIST_FAIL
     - Cycles
     - Accesses per macro
   * - RTL
     - 22 of 22
     - 0x00000000
     - 2,580
     - 2,560
   * - Netlist
     - 22 of 22
     - 0x00000000
     - 2,580
     - 2,560

Planted faults
--------------

Each plant run sticks one cell of one macro at 0 or 1 from the testbench side, by a module
bound into the kit SRAM model that overwrites the cell after every clock edge, so that a
write of the other value is lost. The run must read FAIL for that macro and PASS for the
other 21, and a BIST after the plant is removed must pass. All 22 runs passed on the RTL
and on the netlist, each with BIST_FAIL equal to the one planted bit.

.. list-table::
   :header-rows: 1

   * - Bit
     - Instance
     - Type
     - Stuck cell
     - RTL
     - Netlist
   * - 0
     - ``u_store.g_bank[0].u_bank.u_data0.u_macro``
     - 256x128
     - word 11 bit 3 at 0
     - FAIL
     - FAIL
   * - 1
     - ``u_store.g_bank[0].u_bank.u_data1.u_macro``
     - 256x128
     - word 48 bit 16 at 1
     - FAIL
     - FAIL
   * - 2
     - ``u_store.g_bank[1].u_bank.u_data0.u_macro``
     - 256x128
     - word 85 bit 29 at 0
     - FAIL
     - FAIL
   * - 3
     - ``u_store.g_bank[1].u_bank.u_data1.u_macro``
     - 256x128
     - word 122 bit 42 at 1
     - FAIL
     - FAIL
   * - 4
     - ``u_store.g_bank[2].u_bank.u_data0.u_macro``
     - 256x128
     - word 159 bit 55 at 0
     - FAIL
     - FAIL
   * - 5
     - ``u_store.g_bank[2].u_bank.u_data1.u_macro``
     - 256x128
     - word 196 bit 68 at 1
     - FAIL
     - FAIL
   * - 6
     - ``u_store.g_bank[3].u_bank.u_data0.u_macro``
     - 256x128
     - word 233 bit 81 at 0
     - FAIL
     - FAIL
   * - 7
     - ``u_store.g_bank[3].u_bank.u_data1.u_macro``
     - 256x128
     - word 14 bit 94 at 1
     - FAIL
     - FAIL
   * - 8
     - ``u_store.g_bank[4].u_bank.u_data0.u_macro``
     - 256x128
     - word 51 bit 107 at 0
     - FAIL
     - FAIL
   * - 9
     - ``u_store.g_bank[4].u_bank.u_data1.u_macro``
     - 256x128
     - word 88 bit 120 at 1
     - FAIL
     - FAIL
   * - 10
     - ``u_store.g_bank[0].u_bank.u_check.u_macro``
     - 256x32
     - word 125 bit 5 at 0
     - FAIL
     - FAIL
   * - 11
     - ``u_store.g_bank[1].u_bank.u_check.u_macro``
     - 256x32
     - word 162 bit 18 at 1
     - FAIL
     - FAIL
   * - 12
     - ``u_store.g_bank[2].u_bank.u_check.u_macro``
     - 256x32
     - word 199 bit 31 at 0
     - FAIL
     - FAIL
   * - 13
     - ``u_store.g_bank[3].u_bank.u_check.u_macro``
     - 256x32
     - word 236 bit 12 at 1
     - FAIL
     - FAIL
   * - 14
     - ``u_store.g_bank[4].u_bank.u_check.u_macro``
     - 256x32
     - word 17 bit 25 at 0
     - FAIL
     - FAIL
   * - 15
     - ``u_store.u_tag0.u_macro``
     - 256x64
     - word 54 bit 6 at 1
     - FAIL
     - FAIL
   * - 16
     - ``u_store.u_tag1.u_macro``
     - 256x64
     - word 91 bit 19 at 0
     - FAIL
     - FAIL
   * - 17
     - ``u_pattern.g_stim[0].u_stim.u_macro``
     - 256x128
     - word 128 bit 96 at 1
     - FAIL
     - FAIL
   * - 18
     - ``u_pattern.g_stim[1].u_stim.u_macro``
     - 256x128
     - word 165 bit 109 at 0
     - FAIL
     - FAIL
   * - 19
     - ``u_pattern.g_stim[2].u_stim.u_macro``
     - 256x128
     - word 202 bit 122 at 1
     - FAIL
     - FAIL
   * - 20
     - ``u_pattern.g_stim[3].u_stim.u_macro``
     - 256x128
     - word 239 bit 7 at 0
     - FAIL
     - FAIL
   * - 21
     - ``u_pattern.u_sig.u_macro``
     - 256x64
     - word 20 bit 20 at 1
     - FAIL
     - FAIL

The checks were seen to fail. A run with two cells planted (macros 4 and 12) stops with
``BIST_FAIL reads 00001010 with plant 4:w159.b55=0, expected 00000010`` on both designs
(``make bist-results-fails``). On RTL copies with BIST_FAIL decoded as a reserved address,
or with the check-macro wrappers' BIST select register stuck at 0, the plant runs stop with
``STATE 00000c00 with BIST_FAIL 00000000 after BIST`` and ``macro 10 ... saw 0 BIST
accesses`` (``make results-survivors``).

What was not checked
--------------------

Only stuck-at cells were planted. Address-decoder, coupling and retention faults were not.
The netlist runs are zero-delay, with cells modelled from the kit's Liberty functions and the
kit SRAM models with their write corrected, so they check the netlist's function and the
BIST wiring, not its timing in the BIST mode. The runs used one seed and a 1.0 ns clock.
