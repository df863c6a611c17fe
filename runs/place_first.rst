First placements of the full design
===================================

Three placements of the full RTL were taken through ``make place``: synthesis, scan swap,
floorplan, grid, timing-driven global placement with scan stitching, port buffering,
repair_design, repair_timing at the slow corner with both corners loaded, and detailed
placement. Slack is at the slow corner with 5% OCV, 10% on the macros and 30 ps of setup
uncertainty, from placement parasitics and ideal clocks.

CRC over a beat
---------------

The first placement missed by 1.77 ns in func and mbist. Of 42 failing endpoints, 32 were the
image CRC register:

.. code-block:: text

    slack_ps  depth  wire_um  span_um  startpoint -> endpoint
     -1767.2     80    290.5     18.0  u_datapath.fill_mode/CLK -> u_datapath.crc[15]/D
      -163.9      -        -        -  (9 endpoints) u_datapath.g_syndrome[*].u_encoder.data[*]/D
       -46.4      -        -        -  (1 endpoint) u_store.g_bank[*].u_bank.u_data1.bist_fail/D

The CRC was written as 256 one-bit steps, and synthesis kept a chain of 80 XOR gates. The RTL
now builds each CRC bit from a constant tap matrix, a balanced XOR tree. A trial of Yosys's
``extract_reduce -allow-off-chain`` on the old module alone ran for 15 minutes without finishing,
so synthesis was not changed for it.

Registers drawn into the row ends
---------------------------------

With the tap-matrix CRC, repair_timing ended at +15.7 ps, and detailed placement, which moved
one cell by up to 80 um, ended at -154.4 ps:

.. code-block:: text

    timing repaired func: WNS 15.7 ps, TNS 0.0 ps at the slow corner
    max displacement           80.2 u
    timing placed func: WNS -154.4 ps, TNS -914.3 ps at the slow corner

     slack_ps  depth  wire_um  span_um  startpoint -> endpoint
       -154.4     12    778.6    349.3  u_datapath.bank_center[1284]/CLK -> u_datapath.decode_syndrome[16]/D
       -100.7     15    712.1    388.4  u_datapath.bank_center[1152]/CLK -> u_datapath.decode_syndrome[1]/D

All eight failing endpoints start at bank 4's read registers (``u_datapath.bank_center``), which
global placement had already put in the rows beside the east end of the macro row
(``bank_center[1284]`` at x = 397 um, y = 146 um), 350 um from the syndrome decoders at
x = 146 um. A placement blockage over the macro row alone gave the same placement to the last
digit, since those rows were legal. The floorplan now removes the rows beside the row ends as well
and blocks placement over the whole north band, so the band is routing only, as planned.

With the band free of rows, repair_timing ends at +3.1 ps and legalization (at most 39.5 um of
displacement) at +8.3 ps. The worst endpoints are now short and spread over the design:

.. code-block:: text

     slack_ps  depth  wire_um  span_um  startpoint -> endpoint
          8.3     13    142.6     62.6  u_pattern.kind_read_q[2]/CLK -> u_pattern.g_stim[2].u_stim.addr[5]/D
          9.2     11    509.4    358.7  u_reset_clk.stage2_n/CLK -> g_core[3].u_core.pin_test_in[29]/D

The second line is the clk-domain reset, which crosses the die from the reset synchronizer to
core port 3 in one cycle. In shift the same flops are the worst, from ``por_n`` through the
scan_mode bypass (+32.6 ps against the 1,000 ps bound).

==========================  ============  ============  ============
func, slow corner           serial CRC    tap CRC       tap CRC,
                                                        band free
==========================  ============  ============  ============
cells after synthesis       54,399        55,434        55,434
scan flops                  12,738        14,752        14,752
core (um)                   393.1 x 157.1 397.2 x 158.8 397.2 x 158.8
WNS after repair_timing     -1,772 ps     +15.7 ps      +3.1 ps
WNS after legalization      -1,767 ps     -154.4 ps     +8.3 ps
TNS after legalization      -56.7 ns      -0.91 ns      0
mbist WNS                   -1,767 ps     -154.4 ps     +8.3 ps
shift WNS                   +125.7 ps     +205.4 ps     +32.6 ps
cell area with taps (um2)   9,484         9,948         9,967
utilization                 53.4%         53.1%         53.1%
==========================  ============  ============  ============

Hold, clock tree, routing overflow and DRC were not run at this stage.
