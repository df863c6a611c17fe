Readback-compare results
========================

Before a core is re-admitted, it sends its restored state back over the spill channel and
every beat is compared with the saved image, together with the CRC of the readback data. A
core whose state was lost is fenced with ``cK_lost`` high. These results come from
``make readback-results`` (RTL) and ``make readback-results NETLIST=...`` (gate netlist), on
the same commit and netlist as the BIST results (``ed44022+changes``, netlist SHA-256 prefix
56a060318d25). runs/readback_results.csv is written by ``tb/bench_results.py`` from the runs'
logs, one row per case. The netlist rows
were last written by the ``make signoff`` of release 1.5 (runs/release_1.5.rst), on release
1.3's final netlist (SHA-256 prefix 49031f756807), and name commit 1bab6e5. The same run
wrote runs/eco1_readback_results.csv on the final netlist of ECO 1 (SHA-256 prefix d2004f6c4481),
whose rows equal these netlist rows in every field but the commit and the netlist; the text below describes the
first netlist's runs.

Every service runs isolate, drain, spill, test, fill, readback and re-admit, with traffic on
all four cores. The testbench checks each fill beat against the spilled image, the clamp
codes and their timing at the pins, and the outcome at the registers and pins below. It
reads STATE, STATUS and ECC_CORRECTED after each case and then writes RELEASE to a fenced
core, after which its clamp and ``cK_lost`` must be 0.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
   * - clean
     - None. The restored image must equal the saved image in all 1,280 beats.
   * - readback_mismatch
     - The core model returns one readback beat (97 + 311K for core K) with bit 37 flipped.
   * - double_bit
     - Two data bits of lane K flipped in one stored word while the core is in TEST, in bank
       K (bank 4 for core 3, a register beat), from the testbench side in the kit SRAM model.
   * - syndrome_sweep
     - Data bit j and check bit 0 flipped in one word, for each of the 38 data bits j whose
       column lacks check bit 0, in all four lanes (152 words of bank 1), on core 2.

Outcome
-------

All 13 cases passed on the RTL and on the netlist with the same registers and pins.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - STATE
     - STATUS
     - Clamp
     - ``cK_lost``
     - ECC_CORRECTED
   * - clean (core K)
     - ADMIT
     - 0x00000080 + 0x10K
     - 0x00000001
     - 0000
     - 0
     - 0
   * - readback_mismatch (core K)
     - FENCED, LOST
     - 0x000003C9 + 0x10K
     - 0x00004001
     - 0111
     - 1
     - 0
   * - double_bit (core K)
     - FENCED, LOST
     - 0x000003C9 + 0x10K
     - 0x00007001
     - 0111
     - 1
     - 0
   * - syndrome_sweep (core 2)
     - FENCED, LOST
     - 0x000003E9
     - 0x00007001
     - 0111
     - 1
     - 0

STATE 0x3C9 is PHASE FENCED with CORE, BUSY, IMAGE_VALID, FENCED and LOST set. STATUS 0x4001
is DONE and READBACK_MISMATCH, and 0x7001 adds ECC_UNCORRECTABLE and CRC_MISMATCH. An
uncorrectable word is passed on as stored, so the fill CRC differs from the saved image's
CRC, and the core returns the same bits on readback, whose beats then agree with the store
while their CRC does not. The other three cores kept their clamps and ``cK_lost`` at 0 in
every case.

The checks were seen to fail. With one stored bit flipped instead of two, the error is
corrected, the core is admitted, and the run stops with ``core 1: expected FENCED with
state lost, STATE 00000090 clamp 0000 lost 0`` on both designs
(``make readback-results-fails``). On an RTL copy whose decoder compares syndrome bit 0 as 0
for data bit 3, the syndrome sweep stops with STATUS 0x00007801 (ECC_CORRECTED set), and on a
copy with bank address bit 4 inverted the double_bit case of core 0 stops with ``fill beat
14 differs from the saved image`` (``make results-survivors``).

What was not checked
--------------------

Errors were planted only in the data and check macros of the banks. The tag macros, errors
that arise during the fill or readback reads, and resets during a planted case were not
covered here (the ecc and resets runs of the testbench cover injected errors and resets).
The netlist runs are zero-delay. The runs used one seed and a 1.0 ns clock.
