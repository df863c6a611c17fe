==================================
Neenah-IFS design specification
==================================

Neenah-IFS is the in-field test unit of one four-core cluster. When you request a service
of a core over the register port, the unit isolates that core at its cluster boundary, waits
until its fabric transactions have drained, saves its L1 and register state, tests it from
stored scan patterns, restores and reads back the state, and returns the core to service.
The other three cores keep running. The unit is one level, ``ifs``, placed flat in ASAP7 at
1.0 GHz with about 50,000 standard cells and 22 SRAM macros.

The ports and registers, with every outcome that a testbench checks, are given in the
interface description. Duties of the cluster interconnect and the cores, the pin order and
the reset rules for the chip are given in the integration notes.

Function
========

A service runs through the phases below. The sequencer holds the phase in the service
record, so a reset of the core clock domain alone resumes it (see `Resets`_).

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Phase
     - Clamp
     - What happens
   * - IDLE
     - 0000
     - Waits for a service or a memory BIST request.
   * - BIST
     - 0000
     - March C- runs on all 22 macros.
   * - CLAMP
     - 0001
     - Issue stop is asserted for 8 cycles, which covers the round trip of the clamp to
       the core and of its last issue back to the scoreboard.
   * - DRAIN
     - 0001, 0111
     - Waits until the core's scoreboard is empty, asserts snoop and inbound hold, waits for
       ``cK_hold_ack`` and checks the scoreboard again. If an ID is outstanding again the
       holds are dropped and the wait starts over.
   * - SPILL
     - 0111
     - The core sends its 1,280-beat image, which is encoded, stored and covered by a CRC.
   * - TEST
     - 1111
     - The pattern engine loads the pattern set over the fabric port and runs it on the
       core's 32 scan channels. The core reset sequence follows every exit from TEST.
   * - FILL
     - 0111
     - The core requests its image back, one beat at a time, with a fixed latency.
   * - READBACK
     - 0111
     - The core sends its restored image again and every beat is compared.
   * - ADMIT
     - 0111, 0001
     - The holds drop, then issue stop drops two cycles later.
   * - FENCED
     - 0001 or 0111
     - The core stays out of service until you write RELEASE.

A service ends in ADMIT when the restore was exact, in FENCED with issue stop only when a
signature mismatched, and in FENCED with the holds and ``cK_lost`` asserted when the state
was lost. State is lost on an uncorrectable ECC error in the fill or readback reads, on a
CRC mismatch of the fill data against the saved image's CRC, or on a readback mismatch. After
an uncorrectable error the fill and the readback run to their end, and the outcome is decided
after the readback. A mismatched signature is written into the service record at its compare,
so a reset later in the service still fences the core. A
fenced core with its state intact keeps answering snoops from its restored L1. A core whose
state was lost must not answer them, so the interconnect ends every snoop to it with an
error response while ``cK_lost`` is high.

Platform firmware lists the cores that it has retired in CORE_DISABLE. A SERVICE of a listed
core is refused with REFUSED_DISABLED where it would otherwise be accepted: in IDLE, or at the
end of the resume window for a SERVICE held there. Without the refusal the unit would clamp a
core that may be powered down, and the drain would end only at the watchdog. A refused
SERVICE raises no clamp and leaves the service record as it was. The sequencer drops it from
the command before the state machine reads it (``cmd_now``, ``wait_now``), so the other bits of
the same write act as they would without it. The interface description gives the outcome of
the refusal against every phase, command and reset.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - ``ifs_core_port`` x4
     - Input and output registers next to the core's pins, the clamp register, the core's
       slice of the spill bus and tap of the fill bus, and the 64-entry outstanding-ID
       scoreboard. The scoreboard runs from reset whether or not the core is selected.
   * - ``ifs_sequencer``
     - Service state machine, drain and TEST watchdogs, core reset sequence, cancel,
       interlocks, the refusal of a disabled core, status and the service record.
   * - ``ifs_datapath``
     - Core select, four SEC-DED (72,64) encoders and decoders, the tag code, CRC-32, the
       skid buffer of the spill path and the read-ahead FIFO of decoded beats.
   * - ``ifs_save_store``
     - Five banks (``ifs_bank``) and the two tag macros with their bank stations.
   * - ``ifs_pattern_engine``
     - Stimulus buffer, signature memory, fabric reader, decompressor and MISR.
   * - ``ifs_mbist``
     - One March C- controller for all 22 macros.
   * - ``ifs_reg_bridge``, ``ifs_regs``
     - Register port in ``reg_clk``, the handshake crossing, and the register file in ``clk``
       with CORE_DISABLE.
   * - Wrappers
     - ``ifs_sram_256x128``, ``ifs_sram_256x64``, ``ifs_sram_256x32`` (macro with BIST mux
       and compare), ``ifs_clock_gate``, ``ifs_sync`` and ``ifs_reset_sync``.

``LANES`` is 4, and this is the design point. Each lane carries 64 data and 8 check bits,
so four lanes fill exactly one 288-bit bank word and a 256-bit beat passes every stage in one
cycle. With 2 lanes each beat takes two cycles on every path, so the spill needs about
2,600 cycles against the specification's 1,350, and the fill can no longer answer a request
every cycle at a fixed latency. ``LANES`` therefore stays a parameter of the datapath only,
and the ID register reports it. ID reads 0x49465314, which is revision 1 with four lanes.

Image and store map
===================

The image of a core is 1,280 beats of 256 bits. It holds 512 L1 lines of 64 bytes (32 KB),
their 512 tags with coherence state, and 128 beats (4 KB) of architectural and system
registers.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Beats
     - Contents
   * - 9g to 9g+7 (g = 0 to 127)
     - Lines 4g to 4g+3, two beats a line, lower 32 bytes first
   * - 9g+8
     - Tag beat of lines 4g+j in bits [64j+63:64j], with the top byte of each slot zero
   * - 1,152 to 1,279
     - Register beats r = 0 to 127

A byte b of a beat is ``data[8b+7:8b]``. Counting data beats only, data beat d is stored in
bank d/256 at word d mod 256, and register beat r in bank 4 at word r. A bank word holds four
lanes of 64 data bits and 8 check bits. Lanes 0 and 1 are in the first 256x128 macro, lanes
2 and 3 in the second, and the check byte of lane L is in bits [8L+7:8L] of the 256x32. The
tag of line n is stored in tag macro n mod 2 at word n/2, with the 56 tag bits in [55:0] and
their check byte in [63:56]. A tag beat therefore takes two write cycles, which are hidden
under the eight data beats that follow it. The top byte of a tag slot is not stored and is
returned as zero on fill, while the image CRC is taken over the beat as received. A core
that sends a tag slot with a non-zero top byte therefore gets CRC_MISMATCH and
READBACK_MISMATCH (the readback CRC differs too) and is fenced with its state reported lost,
and no ECC status is set.

ECC and CRC
===========

Both codes are Hsiao codes. Check bit i is the parity of the data bits whose column has bit
i set. Data columns 0 to 55 are the 56 bytes of weight 3 in ascending order (0x07, 0x0B,
0x0D and so on), and data columns 56 to 63 are 0x1F rotated left by 0 to 7. The check bits
have unit columns. A lane codeword of the (72,64) code has the data in bits [63:0] and the
check byte in [71:64]. The tag code (64,56) uses columns 0 to 55 only.

A zero syndrome is clean. A syndrome of weight one, or equal to the column of a data bit of
the code, is a single error and is corrected. Any other syndrome is uncorrectable. In the tag
code the columns 56 to 63 are not part of the code, so they count as uncorrectable.

The image CRC is CRC-32 of IEEE 802.3, reflected (polynomial 0xEDB88320, initial value and
final XOR 0xFFFFFFFF). It is computed over the image bytes in beat order with bit 0 of each
byte first, so it equals ``zlib.crc32`` of the 40,960 image bytes. It is computed over the
spill data as received (the saved image's CRC in the record), over the fill data as sent, and
over the readback data as received.

Spill path
==========

While ``cK_spill_start`` is high, a beat is taken in every cycle in which
``cK_spill_valid`` and ``cK_spill_ready`` are both high at the pins. The ready is registered
at the core port, so the datapath keeps a skid buffer for the beats in flight when it lowers
ready. A beat goes from the core port's input register through the AND-OR spill bus to the
center, is split into four lanes, encoded, and written to its bank through the bank station.
Every beat is taken at full rate, so 1,280 beats fit in the specification's 1,350 cycles
from the rise of ``cK_spill_start`` to the last stored beat, which leaves 70 cycles for the
start-up and the pipeline. CYCLES reports the measured figure.

``cK_spill_start`` and ``cK_fill_start`` are levels. The core transfers only while its start
is high. When the start falls, the core abandons the transfer within 4 cycles, including a
pending spill beat and any fill request not yet sent, and it starts again from beat 0 at the
next rise. The unit keeps each start low for at least 8 cycles between transfers, drops spill
beats while ``cK_spill_start`` is low, and ignores ``cK_fill_req`` while ``cK_fill_start`` is
low. A cancel or a reset therefore ends a transfer cleanly on both sides.

Fill path
=========

The store is read ahead in image order through the bank stations (address register, SRAM,
bank read register, a register of every bank's word at the center, then the bank mux and the
syndrome, decode), and decoded beats wait in a FIFO whose
depth covers that round trip. The FIFO is filled before ``cK_fill_start`` rises, which takes
at most 16 cycles. A tag beat reads both tag macros twice during the eight data beats before
it. A request then only moves the FIFO head, so the latency is fixed at four cycles from the
edge that launches the request to the edge that captures the data, against the
specification's seven.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Register
     - Place
   * - 0
     - The core launches ``cK_fill_req``
     - Core
   * - 1
     - Request register
     - Core port
   * - 2
     - FIFO head onto the fill bus
     - Center
   * - 3
     - Output register
     - Core port
   * - 4
     - The core captures ``cK_fill_data``
     - Core

Readback
========

After FILL the FIFO is filled again from beat 0 and ``cK_spill_start`` rises a second
time. The core streams its restored image over the spill channel, and each beat is compared
with the FIFO head. The spill channel's back-pressure covers a FIFO that runs dry. Any
difference, and a CRC of the readback data that differs from the saved image's CRC, loses the
state.

Core reset sequence
===================

The scan test leaves the core's flops in an arbitrary state, so the core is reset before it
is restored. After every exit from TEST, including the resume after a reset of ``rst_n``,
the sequencer asserts ``cK_reset`` for 16 cycles while output hold is asserted, releases it,
waits 8 cycles, releases output hold, waits another 8 cycles, and only then enters FILL.

Pattern engine
==============

Pattern-set format
------------------

The pattern set lies in fabric memory at PATTERN_BASE in 16-byte words (byte address =
base + 16 x word).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Word
     - Contents
   * - 0
     - Header. [15:0] P, the pattern count (1 to 65,535), and [23:16] S, the stimulus words
       per pattern (1 to 255). Other bits are zero.
   * - 1 + pS to 1 + pS + S - 1
     - Stimulus of pattern p in shift order
   * - 1 + PS + s/2
     - Signature s in bits [64(s mod 2)+63:64(s mod 2)]

Each pattern shifts L = 32S cycles. The stimulus buffer (four 256x128, 1,024 words) and the
signature memory (256x64, 256 signatures) are loaded at TEST entry and refilled by halves
(512 words, 128 signatures) as the run consumes them. The pattern set lies in a memory region
that no core of the cluster caches, so no stimulus read can snoop the core under test.

Decompressor
------------

In shift cycle j (0 to L-1) of pattern p the injector bits are inj = w[4(j mod 32)+3 :
4(j mod 32)] of stimulus word w = p S + j/32. The ring R is 0 at the start of each pattern's
load.

.. code-block:: text

   fb  = R[31] ^ R[21] ^ R[1] ^ R[0]
   R'  = {R[30:0], fb} ^ (inj[0] << 0) ^ (inj[1] << 8) ^ (inj[2] << 16) ^ (inj[3] << 24)
   test_in[c] = R'[c] ^ R'[(c+5) mod 32] ^ R'[(c+18) mod 32]
   R   = R'

MISR
----

The 64-bit MISR is cleared at the start of each unload and advanced in every unload shift
cycle.

.. code-block:: text

   M' = {M[62:0], 1'b0} ^ (M[63] ? 64'h1B : 0) ^ {32'b0, test_out}

The response of pattern p is unloaded by the L shift cycles that load pattern p+1. After the
last capture an unload-only pass of L shift cycles follows with ``test_in`` at 0. The first
unload, during the load of pattern 0, holds the core's live state and is not compressed.
After the L-th unload shift of pattern s's response, M is compared with signature s. A
mismatch sets SIGNATURE_MISMATCH and, for the first one, FAIL_PATTERN. The run continues to
the end.

Channel round trip
------------------

A shift command leaves the pattern engine's output register in cycle t, passes the core
port's output register and is at the pins in cycle t+1. The core shifts on the edge that ends
that cycle, and ``test_out`` during the cycle is the bit it shifts out. The unit samples it on
the same edge, into the core port's input register, and the pattern engine sees it in cycle
t+2. The round trip is therefore two cycles, and the MISR follows the shift commands with
that fixed delay. Gaps with neither shift nor capture may occur at any point, for example
while a refill is outstanding.

TEST ends early on CANCEL, a fabric error response, FABRIC_TIMEOUT cycles without a fabric
response while a read is requested or owed (each response restarts the count), or the TEST
watchdog (TEST_TIMEOUT cycles from TEST entry). TEST ends, and ``cK_reset`` rises at the pins,
within 7 cycles of an abort cause (for a CANCEL, of the cycle in which its write
takes effect). The core is then restored and admitted with TEST_ABORTED. Responses that arrive
after TEST has ended are counted and dropped.

Memory BIST
===========

One controller runs March C- on all 22 macros in parallel: up(w0), up(r0,w1), up(r1,w0),
down(r0,w1), down(r1,w0), up(r0), with solid backgrounds. That is 10 operations a word, or
2,560 operation cycles, plus one pipeline station each way in the wrappers, well under 4,000
cycles. The read comparison is split at the macro output: each byte's mismatch is registered
next to the macro pins and the bytes are combined into the fail pulse one cycle later, four
cycles after the command. The result is BIST_DONE and a sticky fail bit per macro. BIST clears IMAGE_VALID and
leaves every macro at zero, including the pattern memories, which every TEST reloads.
BIST_DONE can read 1 up to two cycles before PHASE leaves BIST, so you should wait for PHASE
to read IDLE before a service request.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - BIST_FAIL bit
     - Macro
     - Instance
   * - 2b, 2b+1
     - Bank b (0 to 4), lanes 0 and 1, lanes 2 and 3 (256x128)
     - ``u_store.g_bank[b].u_bank.u_data0``, ``u_data1``
   * - 10 + b
     - Bank b check bytes (256x32)
     - ``u_store.g_bank[b].u_bank.u_check``
   * - 15, 16
     - Tag macros 0 and 1 (256x64)
     - ``u_store.u_tag0``, ``u_store.u_tag1``
   * - 17 to 20
     - Stimulus buffer 0 to 3 (256x128)
     - ``u_pattern.g_stim[i].u_stim``
   * - 21
     - Signature memory (256x64)
     - ``u_pattern.u_sig``

Each wrapper's macro instance is ``u_macro``.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Clock or mode
     - Definition
   * - ``clk``
     - Core clock, 1.0 ns in func and mbist, 10 ns in shift
   * - ``reg_clk``
     - Register-port clock, 10 ns in every mode, asynchronous to ``clk``
   * - func
     - ``scan_en`` = 0, ``scan_mode`` = 0, BIST select held at 0
   * - mbist
     - As func, with the BIST select registers held at 1 by case analysis
   * - shift
     - ``scan_en`` = 1, ``scan_mode`` = 1, both clocks at 100 MHz

Only the register bridge's handshake crosses between the clocks, through ``ifs_sync``. Clock
gates are ICGx1 behind ``ifs_clock_gate`` with the test enable tied to ``scan_en``. The unit
has 32 scan chains of at most 600 flops, stitched by location. The ``reg_clk`` flops form
their own chain, so no chain changes clock, and no chain ends on a synchronizer's first
stage.

Resets
======

Every flop has a synchronous reset, since no ASAP7 scan flop has an asynchronous one.
Each domain's reset passes a two-flop synchronizer on both edges, so it is seen two edges
after the pin falls and released two edges after the pin rises. Every flop of a domain sees
the reset at the same edge, so the service record is never half updated. With ``scan_mode``
at 1 the synchronizer passes the pin directly.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Reset
     - Domain reset
     - Effect
   * - ``por_n``
     - ANDed into both domains, and alone clears the record
     - Everything, including the service record. It is asserted together with the cores'
       own power-on reset.
   * - ``rst_n``
     - ``clk`` domain (``rst_n`` AND ``por_n``)
     - Every ``clk`` flop except the record. The service resumes from the record.
   * - ``reg_rst_n``
     - ``reg_clk`` domain (``reg_rst_n`` AND ``por_n``)
     - The ``reg_clk`` half of the bridge and, through a synchronizer, the ``clk`` half of the
       handshake. The register file, sequencer and record keep their state.

The service record holds PHASE, CORE, the clamp state and LOST of each core, IMAGE_VALID,
the saved image's CRC, FENCED, SIGNATURE_MISMATCH and the STATUS bits. CORE_DISABLE is reset
with the record, so only ``por_n`` clears it. Overlapping ``rst_n`` and ``reg_rst_n`` keep the
record exactly as ``rst_n`` alone does.

While ``rst_n`` is asserted, the clamp outputs and ``cK_lost`` keep their record values, the
starts, ``cK_spill_ready``, ``cK_fill_valid``, the test outputs, ``cK_reset`` and
``fab_req_valid`` are 0, the scoreboards are cleared, and fabric responses are dropped. After
the release the sequencer recovers by record phase. A service before TEST is released, since
the core's own state is intact. A service from TEST to READBACK resumes at the core reset
sequence and restores from the store, since the core's L1 then holds scan data. ADMIT
completes and FENCED stays. The interface description gives the outcome for each phase.

For 4,096 cycles after the release of ``rst_n`` (the reset value of DRAIN_TIMEOUT, which
``rst_n`` restores) the unit is in its resume window. No resume window follows ``por_n``, with
or without ``rst_n``.
A done for an ID that is not outstanding is then ignored rather than reported, because the
reset cleared the scoreboard while transactions were in flight. A SERVICE written in the
window waits until it ends. The window must therefore outlast the longest transaction of a
core, which the integration notes require.

Minimum reset lengths
---------------------

``rst_n`` must stay low for at least 1,030 ``clk`` cycles. A stimulus read issued in the last
cycle before the synchronized reset can be answered up to 1,024 cycles later (the fabric's
maximum read latency), and its response must arrive while the domain is still in reset so
that it is dropped. The synchronizer adds 2 cycles and 4 cycles are margin. This length also
covers the 80 ``clk`` cycles (8 ``reg_clk`` periods) that the handshake crossing needs to
clear.

``reg_rst_n`` must stay low for at least 8 ``reg_clk`` periods. The synchronizer takes 2
periods, the request and acknowledge synchronizers take 2 each, and 2 are margin.

``por_n`` must stay low for at least 1,030 ``clk`` cycles and 8 ``reg_clk`` periods, for both
reasons above.

Floorplan
=========

The block is one rectangle with every macro in a row along the north edge and the standard
cells in a band below it (see the picture in the run records, Floorplan as built). The macros
are the kit's fakeram models.

.. list-table::
   :header-rows: 1
   :widths: 20 12 20 14 17 17

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Total (um2)
     - Power (mW)
   * - fakeram_256x128
     - 14
     - 16.72 x 84.0
     - 1,404.5
     - 19,662.7
     - 5 each, 70
   * - fakeram_256x64
     - 3
     - 16.72 x 42.0
     - 702.2
     - 2,106.7
     - 3 each, 9
   * - fakeram7_256x32
     - 5
     - 8.36 x 42.0
     - 351.1
     - 1,755.6
     - 2 each, 10
   * - All
     - 22
     -
     -
     - 23,525.0
     - 89

The outline was fixed at RTL freeze (RTL as of commit 170e898) from the placed scan netlist.
Its standard cells and taps cover 9,967 um2 after placement, so a core at 52% and 2.5:1 is
(9,967 + 23,525) / 0.52 = 64,408 um2, rounded to 401.274 x 160.38 um (7,431 sites by 594
rows), with a margin of 2.16 um to the die edge. The macro row keeps its 84 um at the top of
the core and its channels their 9 um, so the extra width went to the ends of the row and the
extra height to the cell band. After the freeze an RTL change needs a reason from a report, a
review finding or a failing test.

All figures in this section and the next ones are those of the floorplan and power grid
stages as built from commit ed44022 with the 0.192-um gap between stacked macros that the
floorplan script adds (``stack_gap`` in the Floorplan section of the flow settings).
``scripts/floorplan_report.tcl`` prints them from the two stage databases. Coordinates are
in um from the die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - As built
   * - Die
     - 405.594 x 164.70 um, 66,801 um2
   * - Core
     - 2.16 to 403.434 in x, 2.16 to 162.54 in y (401.274 x 160.38 um, 2.502:1)
   * - Macro band
     - y = 78.312 to 162.504 (84.192 um), routing only apart from four clock rows in channels
       (Macro row)
   * - Cell band
     - 278 rows of 0.27 um from y = 2.16 to 77.22, over the whole core width
   * - Placement blockage
     - y = 77.232 to 162.54 over the whole core width, except the clock rows

Macro row
---------

The 84-um macros stand single, and the 42-um macros are stacked in pairs to the same height,
which gives 18 columns. A macro has its 267 signal pins on one long edge at a 0.288-um pitch.
The columns are placed in pairs with their pin edges facing a channel, the west column of a
pair R180 (pins east) and the east column MX (pins west). Both orientations put ``clk``,
``addr_in``, ``we_in`` and ``ce_in`` at the south end next to the logic, and the M4 pins land
on the track grid. The single macros stand from y = 78.504 to 162.504. In a stacked pair the
north macro stands from 120.504 to 162.504 and the south one from 78.312 to 120.312. The
0.192-um gap (four M4 tracks) between them is needed because the ``rdata[0]`` pin wire of the
south macro, 0.060 um below its top edge, breaks M4 spacing to an abutted north macro.

.. list-table::
   :header-rows: 1
   :widths: 8 24 10 58

   * - Column
     - x (um)
     - Orient
     - Macros, north to south
   * - 1
     - 20.196 to 36.916
     - R180
     - bank 0 data0 (256x128)
   * - 2
     - 45.954 to 62.674
     - MX
     - bank 0 data1 (256x128)
   * - 3
     - 62.694 to 71.054
     - R180
     - check 0 over check 1 (256x32)
   * - 4
     - 80.082 to 96.802
     - MX
     - bank 1 data0 (256x128)
   * - 5
     - 96.822 to 113.542
     - R180
     - bank 1 data1 (256x128)
   * - 6
     - 122.580 to 139.300
     - MX
     - bank 2 data0 (256x128)
   * - 7
     - 139.320 to 156.040
     - R180
     - bank 2 data1 (256x128)
   * - 8
     - 165.078 to 173.438
     - MX
     - check 2 over check 3 (256x32)
   * - 9
     - 173.448 to 190.168
     - R180
     - tag 0 over tag 1 (256x64)
   * - 10
     - 199.206 to 215.926
     - MX
     - bank 3 data0 (256x128)
   * - 11
     - 215.946 to 232.666
     - R180
     - bank 3 data1 (256x128)
   * - 12
     - 241.704 to 258.424
     - MX
     - bank 4 data0 (256x128)
   * - 13
     - 258.444 to 275.164
     - R180
     - bank 4 data1 (256x128)
   * - 14
     - 284.202 to 300.922
     - MX
     - signature memory (256x64) over check 4 (256x32, x = 284.202 to 292.562)
   * - 15
     - 300.942 to 317.662
     - R180
     - stimulus 0 (256x128)
   * - 16
     - 326.700 to 343.420
     - MX
     - stimulus 1 (256x128)
   * - 17
     - 343.440 to 360.160
     - R180
     - stimulus 2 (256x128)
   * - 18
     - 369.198 to 385.918
     - MX
     - stimulus 3 (256x128)

The tag pair sits near the middle above the datapath, and the pattern macros sit at the east
end above the fabric port. The row runs from x = 20.196 to 385.918 (365.722 um). The 9 channels
between facing pin edges, between columns 1 and 2, 3 and 4, and so on up to 17 and 18, are
9.038 um wide, except the one between columns 3 and 4, which is 9.028 um. The back-to-back
edges of the other pairs of columns are 0.010 to 0.020 um apart, because every macro is
placed on the 0.054-um site grid. The row ends are 18.036 um at the west end and 17.516 um at
the east end. The 8.36 x 42 um space beside check 4 in column 14 is routing only, like the
channels and the row ends, because the band has no rows. Signals leave the macro pins on M4
and run over the macros on M5 to M7, since the macros block only M1 to M4.

The clock pin of the north macro in each stacked pair is at y = 120.8 to 121.1 um, 44 um above
the cell band, while every other macro clock pin is within 2 um of the band's top row. Each of
these four pins gets a row of its own in the channel beside it, 100 sites (5.4 um) long and
0.54 um from the macro's pin edge, which holds the macro's clock driver and nothing else. The
row is long enough for its rails to cross an M9 strap of each supply, and it is placed in the
1-um gap between two of the band's M8 straps (y = 119.88 to 120.15 um), because under a strap
the rail of the other supply would reach M9 through it. The clock driver is a BUFx12, about
1 um from the pin, and a second BUFx12 on the band's top row drives the 44-um climb up the
channel. The floorplan stage makes a row for any macro clock pin more than 5 um above the cell
band (``macro_clock_reach_um`` in the Floorplan section of the flow settings).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro (north of its pair)
     - Clock pin (x, y)
     - Clock row (x)
     - Row y
   * - ``g_bank[0].u_bank.u_check``
     - 71.042, 121.068
     - 71.604 to 77.004
     - 119.880
   * - ``g_bank[2].u_bank.u_check``
     - 165.090, 121.068
     - 159.138 to 164.538
     - 119.880
   * - ``u_tag0``
     - 190.156, 120.828
     - 190.728 to 196.128
     - 119.880
   * - ``u_pattern.u_sig``
     - 284.214, 120.828
     - 278.262 to 283.662
     - 119.880

South band and pins
-------------------

The cell band holds 278 rows, and its top row ends 1.092 um below the lowest macro. The
four core ports stand each over its own pin group, with core select, lanes, CRC, read-ahead
FIFO and sequencer in the center. The bank stations with their BIST muxes and the write and
read buses lie under the macro row. The register bridge, register file, MBIST controller and
reset synchronizers are at the west end, and the pattern engine and fabric reader at the east
end.

The 2,592 south-edge pins are placed on M5 every third track (0.144 um), each 0.024 x 0.384 um
at the die edge, in the order of the integration notes. The groups are split evenly by the
spare width, 7.08 um between groups. The spill and fill buses, 512 wires east to west, run
through the core ports on M4 and M6, where the cell band offers about 1,560 and 1,170
horizontal tracks.

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - Group
     - Pins
     - x (um)
     - Span (um)
   * - core 0 (``c0_``)
     - 605
     - 2.160 to 89.160
     - 87.000
   * - core 1 (``c1_``)
     - 605
     - 96.240 to 183.240
     - 87.000
   * - core 2 (``c2_``)
     - 605
     - 190.320 to 277.320
     - 87.000
   * - core 3 (``c3_``)
     - 605
     - 284.400 to 371.400
     - 87.000
   * - fabric (``fab_``)
     - 172
     - 378.480 to 403.128
     - 24.648
   * - All
     - 2,592
     - 2.160 to 403.128
     - 400.968

The 146 west-edge pins are placed on M4 every eighth track (0.384 um), from ``clk`` at
y = 4.476 um to ``scan_out[31]`` at y = 60.156 um (pin centers), inside the cell band next to
the register bridge.

Clock
-----

``clk`` enters at the south end of the west edge. Its tree holds every register on a
south-edge port within 30 ps of the mean arrival, and the macro clock pins, which face south,
join the register tree after it is built. LVT is the base Vt and SLVT is held to 35% of cells.
The port delays of the constraints count from the mean arrival at the port registers (a
reference pin), so the tree's insertion delay, about 500 ps at SS, is not charged to the 400-ps
and 450-ps budgets. The cluster must clock its side of each port at that latency, which the
timing model carries and the integration notes give.

Clock tree slew
~~~~~~~~~~~~~~~

Every pin of the clock network (buffer and gate inputs, register and macro clock pins) must see
at most 60 ps of slew at SS, so that typical meets its own 60 ps with room to spare. The tree is
the one that the clock tree stage builds with the values of the Clock tree section of the flow
settings. Every clock net is routed on M6 and M7, and the builder's wire model uses the same
layers. A net whose loads are clock buffers or gates and whose pins span more than 40 um is
routed with a spaced rule, a non-default rule that keeps the default width of 0.032 um and sets
0.072 um of spacing to lower the net's coupling. A shorter net gains little, since its wire adds
a few ps to its driver's slew, and the global router could not fit a rule on all of the 361 nets
above the leaves (C9 in the design review). The rule does not widen the wire. With 0.160-um
wires the main route was clean, but the routed-buffer stage's detailed route, which keeps them,
laid new wires 0.032 um beside them, and in the fifth closure run (runs/closure_fifth.rst) the
sign-off routing check of that database found 51 M6 spacing violations, 2 M6 minimum-area
violations and an open on a wide net, while the main route's database passed (C10 in the design
review). The port net (``clk`` to its first repeater), register leaf nets and macro clock nets
keep the default rule. Each macro clock pin has a BUFx12 of its own within 2 um of the pin. For
the north macro of each stacked pair (clock pin at about y = 121 um) that driver stands on a
short row in the channel (Macro row), and a second BUFx12 on the band's top row drives its 44-um
input net up the channel. The port's repeaters are BUFx12 too, at most 35 um apart.

The figures below are computed, not measured. The run record of the first layout built with
the spaced rule will compare them with the extracted tree, whose nets will differ from the ones
used here. The longest net of each level is taken from release 1.2's routed tree and measured by
the half-perimeter of its pins, with every load lumped at the far end. You get the driver's
output slew from the rise and fall transition tables (the larger of the two) of the kit's INVBUF
LVT SS Liberty (0.63 V, 100 C) at the level's input slew and the net's total load, and that of
the BUFx2 port driver at 0 ps input slew. A BUFx12 input loads 1.16 fF, and the register and gate
clock pins load what the SEQ LVT SS Liberty gives (SDFHx1 0.46 fF, SDFHx4 0.60 fF, ICGx1
2.14 fF). The macro clock pin load is 25 fF from the fakeram views, which are typical only, so
the macro figures are estimates. Every clock net, spaced or not, is taken at 12.53 ohm/um and
0.214 fF/um, the worse of M6 and M7 in the fitted values of the Global route section of the flow
settings. For a spaced net the capacitance is an upper bound, since the wider spacing lowers the
coupling. The extraction of the fifth closure run read about 0.154 fF/um on M6 and 0.131 fF/um
on M7 for nets at 0.072 um spacing, against 0.176 and 0.131 for clock nets at the default
spacing. The kit's extraction rules hold one width per layer, and they gave that run's 0.160-um
wires the default width's resistance (12.7 ohm/um on M6 and M7) and no extra plate capacitance,
so no figure here depends on the wire's width. Each end of a net has a single-cut via stack from
M1 to M7 of 83 ohm (V1 to V6 in the kit's RC settings). The Elmore delay charges the driver's
stack with the whole load and the far stack with one pin, because every load has a stack of its
own. The slew at the far pin is the root sum of squares of the driver's slew and 2.2 times the
Elmore delay of the net, and each level's input slew is the worst slew of the level above.

.. list-table::
   :header-rows: 1
   :widths: 25 13 9 18 10 12 13

   * - Level (release 1.2 net)
     - Driver
     - Rule
     - Longest net, loads
     - Load (fF)
     - Slew at SS (ps)
     - Margin to 60 ps
   * - Port net (``clk``)
     - BUFx2 (driving cell)
     - default
     - 34.9 um, 1
     - 8.7
     - 54.6
     - 5.4
   * - Port repeaters, every 35 um
     - BUFx12
     - default
     - 35 um, 1
     - 8.7
     - 20.7
     - 39.3
   * - Root (``clknet_0_clk``)
     - BUFx12
     - spaced
     - 70.2 um, 2
     - 17.3
     - 34.9
     - 25.1
   * - Level 1 (``clknet_1_0_1_clk``)
     - BUFx12
     - default
     - 32.7 um, 2
     - 9.3
     - 20.6
     - 39.4
   * - Level 2 (``clknet_2_0_0_clk``)
     - BUFx12
     - spaced
     - 71.4 um, 2
     - 17.6
     - 35.5
     - 24.5
   * - Level 3 (``clknet_3_7_0_clk``)
     - BUFx12
     - spaced
     - 61.9 um, 4 buffers and 1 gate
     - 20.0
     - 40.2
     - 19.8
   * - Level 5, gate taps (``clknet_5_14_0_clk``)
     - BUFx12
     - spaced
     - 57.6 um, 4 buffers and 4 gates
     - 25.5
     - 50.4
     - 9.6
   * - Level 6 and split nets (``clknet_6_39__leaf_clk``)
     - BUFx12
     - spaced
     - 61.8 um, 8
     - 22.5
     - 45.5
     - 14.5
   * - Register leaf (``clknet_leaf_442_clk``)
     - BUFx12
     - default
     - 53.8 um, 11
     - 16.6
     - 33.0
     - 27.0
   * - Gate copy output
     - ICGx1 (SLVT)
     - default
     - 2.6 um, 1
     - 2.8
     - 32.9
     - 27.1
   * - Gate trunk at its split limit
     - BUFx12f
     - spaced
     - 67.3 um, 4
     - 23.4
     - 46.2
     - 13.8
   * - Gate leaf (cluster limit)
     - BUFx12f
     - default
     - 40 um, 24
     - 19.6
     - 34.2
     - 25.8

On the spaced nets the wire counts about as much as the driver. On the root, levels 2 to 6 and
the gate trunk a BUFx12 gives 27 to 35 ps by itself into 17 to 26 fF, and 2.2 times the net's
Elmore delay adds 22 to 36 ps to that as a root sum of squares. Level 5, whose 57.6 um carry
four gates, keeps the smallest margin above the leaves (9.6 ps), and the other nets above the
leaves keep 14.5 ps or more. The port net keeps 5.4 ps, the smallest margin of the tree, and
every leaf and gate copy keeps more than 23 ps. A first repeater more than 35 um from the port
would miss, since 45 um of default-width wire from the BUFx2 gives 67 ps. The clock tree stage
therefore places the port's repeaters at most 35 um apart (``root_wire_length_um``) and gives
them the tree's BUFx12. The repeater tool applies the same bound inside the tree, but there a
repeater adds a level after the tree has been balanced: in the sixth closure run two of them on
one branch clocked its port registers 56.7 ps after the mean at SS (runs/closure_sixth.rst). The
stage therefore keeps the repeaters only on the chains from the clock ports to their roots, and
the load split below bounds the long nets inside the tree.

Because a level's margin depends on its load, the stage also splits any net above the leaves
whose load exceeds 44 fF (``clock_trunk_load_ff``). The load counts the clock gates and macro
drivers hung on the net, and its wire at ``clock_trunk_cap_per_um``, 0.52 fF/um. That value was
the bound of the 0.160-um rule and is now a conservative one, about 2.4 times the default wire's
0.214 fF/um. A net that the split leaves gives at most 56.0 ps from level 5's 50.4 ps, whatever
its mix of pins and wire, and a level-6 net at its split limit (10 BUFx12 over 62 um, 43.9 fF as
counted and 24.9 fF at 0.214 fF/um) gives 50.3 ps. The split runs before and after the gates are
balanced.

As built in release 1.3 (runs/release_1.3.rst, Clock tree), the worst clock-tree pin reads
47.5 ps at SS, the worst register clock pin 45.0 ps and the worst SRAM clock pin 29.2 ps, so
every level stays within the 60 ps that the table builds to.

The macro drivers are as follows:

- A macro clock net (BUFx12, 2 um at default width, 25 fF) gives 38.3 ps at SS from a 71 ps
  input, a margin of 21.7 ps.
- The climbing net of a north macro's driver gets a BUFx12 of its own on the band's top row,
  which drives only the 49-um climb and the macro's driver and gives 24.9 ps on the spaced rule.
  Hung directly on a level-6 net instead, the climb would give 61.8 to 68.7 ps on release 1.2's
  parent nets of the four north macros (bank 0 check on ``clknet_split_33``, 38.8 + 44 um,
  11 loads, 30.5 fF). The climb's buffer hangs one level higher than a leaf buffer, so that the
  macro's two buffers keep it level with its registers.

Gated branches
~~~~~~~~~~~~~~

Each clock gate is copied once for each group of up to four register clusters within 80 um,
and each copy drives one trunk buffer, which drives a leaf buffer for each cluster. The copy
hangs on the ungated tree two levels above its nearest leaf. Its path from that tap (gate,
trunk buffer and leaf buffer) has one stage more than the two tree buffers that the ungated
registers see below the same tap. Built from the tree's BUFx12 and the RTL's LVT gate, the path
was about 13 ps longer, and because the tree's levels lie about 40 ps apart at SS the stage's
tap balance could not correct it. In release 1.3 the copies ended 10 to 20 ps late on placement
estimates and 15 to 30 ps late on the global routes, and the port registers behind them set the
late edge of the window (+32.5 ps at SS before the threshold swaps).

The clock tree stage therefore gives every gate the SLVT flavour and builds each gated branch
from BUFx12f, which at these loads is about 7 ps faster than BUFx12. The gate's output then
drives the larger BUFx12f pin (2.26 fF) at about its former delay, and the branch arrives with
the ungated tree. On release 1.3's placement the tree stage's balance left the 78 copies from
-6.6 to +14.2 ps of the mean at SS (mean +4.3 ps), against +0.2 to +22.4 ps (mean +12.5 ps)
with the former cells, and the port registers from -16.4 to +14.8 ps, against -17.5 to +22.9 ps.

No gate output takes a second load, since an ICGx1 into 6 to 12 fF gives 70 to 136 ps of slew
at SS. A group whose trunk would exceed the tree's load limit (44 fF with its wire at
0.52 fF/um) is halved, and the second half gets its own copy of the gate, with the same enable
and test enable, and its own trunk buffer. With four BUFx12f loads the limit allows 67.3 um of
trunk, which gives 46.2 ps at SS in the table above.

Floorplan check
---------------

``make check-floorplan`` holds the placed database to the floorplan and scan targets: the
flow settings, outline and utilization, the macro row (orientation, channels, back-to-back
gaps, grid and clock pins), the keep-out of the macro band, the pin sides, order and layers,
the routing and supply layers, and the scan chains traced from ``scan_in`` to ``scan_out``.

``make check-floorplan-final`` runs the same check on a routed and filled database
(``FLOORPLAN_DATABASE``, by default the final database of the build). You use it on the final
layout of a release and of every ECO, since an ECO adds cells and flops to the routed layout.
The macros, pins, rows and supply straps are fixed from the floorplan stage on, and the chains
are traced from the database itself, so every part holds there as it does after placement,
except the two below.

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - Part
     - Placed database
     - Final database
   * - Utilization
     - Cells and taps with the macros, 52% within 3 points
     - Reported with the fillers left out, and not held to the target
   * - Keep-out of the macro band
     - Taps on the clock rows only
     - Taps, fillers and the macro clock drivers on the clock rows only

The outline was sized from the placed cells and taps, and the clock tree and the timing repair
add cells after placement, so the utilization target binds only the placed database. In
release 1.4 the final database reads 55.8% without fillers and 83.4% with them. The clock tree
stage places the clock driver of each north macro on the clock row beside its pin, which is
what the row is for. A cell counts as such a driver only if its output drives a macro clock
pin, so any other cell on a clock row, a signal buffer included, still fails the check.

Power grid
==========

Signals use M1 to M7. The power mesh is on M8 (horizontal) and M9 (vertical) and reaches the
M1 and M2 rails and the macros' M4 supply pins by via stacks. M9 straps cover the whole core.
M8 straps run only across the macro band, from one edge of the die to the other, because the
band has no rows: over a row, a rail's stack to M9 would short to an M8 strap of the other
supply. The four clock rows in the band's channels (Macro row) lie in gaps between the M8
straps for the same reason, and the grid stage fails if a strap crosses one. The band's M8 straps join every M9 strap to its neighbours, so that a strap with no
bump pad of its own still reaches one. The macros draw 89 mW in the 401.3 x 84.2 um macro
band, 2.6 W/mm2. The standard cells are estimated at 25 mW until the workload run measures
them, so each rail carries about 160 mA at 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Layer
     - Straps per rail
     - As built
   * - M9
     - 63, 1.6 um wide
     - 6.4-um pitch per rail over the die height, VDD centers x = 6.36 to 403.16, VSS
       centers x = 3.16 to 399.96
   * - M8
     - 15, 1.8 um wide
     - 5.6-um pitch per rail over the die width, VSS centers y = 79.212 to 157.612, VDD
       centers y = 82.012 to 160.412

The static drop at the workload's power is held to 3% of the typical supply, 21 mV, per
rail. The rails are fed from bump pads of 16 um on the M9 straps at a 40-um pitch in both
directions, with VDD and VSS in a checkerboard, so every point of the block is within 40 um
of a source of each rail and each of the 20 sites of a rail serves about 3,200 um2. The 10 x 4
sites are centered on the die.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Site row y (um)
     - VDD sites, x (um)
     - VSS sites, x (um)
   * - 142.35
     - 62.797, 142.797, 222.797, 302.797, 382.797
     - 22.797, 102.797, 182.797, 262.797, 342.797
   * - 102.35
     - 22.797, 102.797, 182.797, 262.797, 342.797
     - 62.797, 142.797, 222.797, 302.797, 382.797
   * - 62.35
     - 62.797, 142.797, 222.797, 302.797, 382.797
     - 22.797, 102.797, 182.797, 262.797, 342.797
   * - 22.35
     - 22.797, 102.797, 182.797, 262.797, 342.797
     - 62.797, 142.797, 222.797, 302.797, 382.797

A pad covers two or three M9 straps of its own rail, and the sign-off IR check takes three
source points 6 um apart along each of them (150 points per rail).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Budget (mV)
     - Basis
   * - M8 and M9 mesh between sources
     - 8
     - 12.8 mA a source in the north band
   * - Via stacks from M9 to M4 and M1
     - 6
     - Stacks at every strap crossing over the macros
   * - Macro M4 supply lines and cell rails
     - 7
     - Kit structures
   * - Total
     - 21
     - 3% of 0.7 V

The mesh share sets the straps. A source at the center of a disc of radius 32 um (3,200 um2)
feeding 12.8 mA through a sheet of effective resistance R drops about
(I R / 2 pi) (ln(32 / 8) - 1/2) = 1.8 mA x R at the rim, with the 8-um pad radius. For 8 mV
R must stay under 4.4 ohm per square. With about 0.4 ohm per square for M8 and M9 (the M7
figure, since the kit gives none for the top layers), the M9 straps of 1.6 um at a 6.4-um
pitch per rail give 1.6 ohm per square, or about 2.9 mV. The M8 straps of 1.8 um at a 5.6-um
pitch per rail are a little stronger. The straps take half of M9 and, over the band, 64% of
M8. Each macro's M4 supply lines reach M8 through stacks of up to six cuts a level (one on V5,
the only via that the kit's rules allow there), about 16 ohm a stack. The sign-off IR
check measures the drop with the source points that ``scripts/power_sources.tcl`` places
under the pads (``signoff/ifs.power.toml``).

Spare cells
===========

The cell band holds 22 islands of spare cells, so that a later metal-only change finds a gate
or a scan flop within 20 um of any site, in x and in y. The floorplan stage builds the islands
right after the tap cells and fixes them before global placement, so that placement, repair and
the clock tree are built around them.

Grid
----

The floorplan stage finds the cell band by query, as the rows below the lowest macro:
401.274 x 75.06 um, 7,431 sites by 278 rows. An island serves every site within 20 um of its
center in x and in y, a square of 40 um, so the band needs 401.274 / 40 = 10.03, rounded up to
11 columns, and 75.06 / 40 = 1.88, rounded up to 2 rows. Ten columns would leave the sites at
the band's ends 20.06 um from the nearest center. The stage stops if the band gives another
grid than 11 by 2.

The centers are spread evenly, 36.48 um apart in x and 37.53 um in y, so the farthest site
lies 18.24 um from a center in x and 18.77 um in y. Measured from the placed cells of each
island, which sit on whole sites around the center, the farthest site lies 18.90 um away.

Islands are named by column, counted from 0 at the west end, and row, 0 at the south. A cell
is named ``spare_<column>_<row>_<kind>_<n>``, for example ``spare_5_1_nand2_0``, and an
island's tie nets are ``spare_<column>_<row>_low`` and ``spare_<column>_<row>_high``. The
floorplan stage lists every spare with its place in ``reports/spares.rpt`` of the build
folder.

Contents
--------

Every island holds the same 16 LVT cells. The combinational kinds are those that a fix of a
few gates needs, in drives that can take a wire across an island's reach. The flop is the scan
flop that the scan stage uses most, found in the netlist. No master is on the flow's dont_use
lists (``*x1p*``, ``*xp*``).

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 12 40

   * - Kind
     - Master
     - Count
     - Area (um2)
     - Inputs tied
   * - inv
     - INVx2_ASAP7_75t_L
     - 2
     - 0.117
     - A low
   * - nand2
     - NAND2x2_ASAP7_75t_L
     - 2
     - 0.292
     - A and B high
   * - nor2
     - NOR2x2_ASAP7_75t_L
     - 2
     - 0.292
     - A and B low
   * - ao21
     - AO21x2_ASAP7_75t_L
     - 1
     - 0.102
     - A1 high, A2 and B low
   * - oa21
     - OA21x2_ASAP7_75t_L
     - 1
     - 0.102
     - A1 and A2 low, B high
   * - xor2
     - XOR2x2_ASAP7_75t_L
     - 2
     - 0.321
     - A and B low
   * - buf
     - BUFx4f_ASAP7_75t_L
     - 2
     - 0.233
     - A low
   * - sdfh
     - SDFHx1_ASAP7_75t_L
     - 2
     - 0.729
     - D low
   * - tielo
     - TIELOx1_ASAP7_75t_L
     - 1
     - 0.044
     -
   * - tiehi
     - TIEHIx1_ASAP7_75t_L
     - 1
     - 0.044
     -
   * - Island
     -
     - 16
     - 2.274
     -
   * - Block, 22 islands
     -
     - 352
     - 50.04
     -

Every combinational input is on a tie cell of its own island, at its gate's non-controlling
value, and every combinational output is open. When you cut one input from its tie, the gate
becomes a buffer or an inverter of the new signal: an inverter for NAND2 and NOR2, a buffer for
either free input of AO21 (A2, B) and OA21 (A1, A2) and for either input of XOR2.

A spare flop is a working scan flop. Its clock pin is on the net of the ``clk`` port, so the
tree builder hangs it on a leaf of the ungated tree, its scan enable is on ``scan_en`` with
every other scan flop, and its D pin is on the island's low tie. SI and QN are left to the
stitcher, which chains the spare flops by location like any other ``clk`` flop. In the trial
placement the 44 spare flops are spread over the ``clk`` chains, which hold 14,715 flops in 31
chains of at most 475.

The combinational spares, the tie cells and the two tie nets of each island carry dont_touch,
so that repair neither resizes, buffers nor removes them. The flops do not, because a
dont_touch flop stops the tree builder (ODB-0370). Since ``global_connect`` skips a dont_touch
cell (ODB-0383), the floorplan stage connects the spares' VDD and VSS pins itself.

Placement
---------

Each cell is placed on the free site nearest its island's center, widest first, so that the
flops sit at the center. Only the band's rows are used, never a clock row, and sites that a
tap, an end cap or a blockage takes are skipped. Every spare keeps two free sites to its
neighbors, because the legalizer pads each cell by one site on each side. An island then spans
about 2.5 um in x and 8 rows. Every spare is FIRM, so global placement, the legalizer and the
clock tree stage leave it where it is.

Area and utilization
--------------------

The outline was sized for 52% from the placed cells and taps of the scan netlist, and the
floorplan check holds the placed design to 52% within 3 points. The spares add
50.0 / 64,356 = 0.078 points.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Utilization, cells and taps with the macros
     - Without spares
     - With spares
   * - Floorplan stage, synthesized cells
     - 51.14%
     - 51.22%
   * - Placed, trial build
     - 52.00%
     - 52.08%

The specification's planned size of 100,000 cells, in the sign-off limits, binds the
synthesized netlist, which the spares are added after, so they do not enter that count. The
final netlist holds 352 more cells, 0.35% of that ceiling.

Using a spare
-------------

A metal-only change leaves the cells, their places and M1 as they are. Signal routing starts at
M2, so a tie that you cut and every new connection lie on V1, M2 and above. To use a spare,
take the nearest island's cell, clear dont_touch on it and on its tie net (OpenDB refuses to
disconnect a pin from a dont_touch net, ODB-0372), move the input from the tie to the new net,
and connect the output. Destroy the wires of every net whose pins changed and route them
again. The change is signed off with a [frozen] table that keeps the base layers.

The port-register window does not move when you use a spare flop. It was a clock sink from the
first build, so the tree was built and balanced with its load, and using it adds no sink and no
clock pin. Only a spare flop that becomes a port register joins the 30-ps window, at the
arrival of its leaf, and new wires beside the clock nets add coupling. Run the clock tree check
on the change's extracted route for both.

Hold is the tighter constraint, because a metal-only change cannot add delay cells. A new path
from a nearby flop through one or two spare gates into a spare flop can be short, and its only
delay comes from the island's own buffers and inverter pairs and from wire. Check hold at the
fast corner on the change's extracted route.

The chains keep their order. A spare flop that you use keeps its SI and QN chain wiring, so the
chain lengths, the stitcher's report and the flush stay valid. Its D pin moves from the tie to
the new logic, which shift does not use, and capture then takes the new function. If the new
logic makes a spare flop the first stage of a synchronizer, that flop must not be the last of
its chain, because the crossing check fails a chain that ends on such a stage. The stitcher's
report names the last flop of every chain.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Check
     - Spares
     - Run on the islands
   * - Equivalence (sign-off ``equiv``)
     - Compares the final netlist with the synthesized one in functional mode, with ``scan_en``
       held at 0. The spare gates drive nothing. The spare flops load a constant 0, and their
       outputs reach only the next flop's SI, which the held enable deselects, or a
       ``scan_out`` port, which is not compared. No compared output or register therefore
       depends on a spare.
     - Not run. How the check treats the 44 flops without a counterpart in the synthesized
       netlist has not been seen.
   * - Four-state reset simulation (``scripts/check_reset_x.py``)
     - Simulates the elaborated RTL in Icarus. The spares are added in the layout and are not
       in the RTL, so the check does not see them.
     - Not run, since the RTL is unchanged.
   * - Scan flush (``scripts/check_scan_flush.py``)
     - Writes the netlist of the placed database, traces every chain against the stitcher's
       report, requires every SDFH flop of the netlist to be on a chain, and shifts all chains
       in Verilator. The spare flops are chain members, so they are counted and flushed.
     - Passed on the trial placement: 14,801 scan flops, the 44 spares among them, all on the
       report's 32 chains, and every chain flushed.
   * - Floorplan (``scripts/check_floorplan.py``)
     - Requires 22 islands of 16 cells named by the grid, each with the kinds above, the 11 by
       2 grid found from the band, every island within 1.5 um of its grid point, every band
       site within 20 um of an island's center in x and in y, every spare FIRM, dont_touch on
       all but the flops, VDD and VSS connected, every combinational input and flop D pin on a
       tie of its island, open combinational outputs, and each flop clocked from ``clk``
       through buffers alone, enabled from ``scan_en`` and fed on SI. It fails on a moved and
       on a missing island (``make check-floorplan-fails``).
     - Passed on the trial placement.
   * - Vt mix (``scripts/check_vt_mix.py``)
     - Counts the logic cells of the final database by flavour. The 352 spares are LVT logic
       cells (tie cells count as logic), so they lower the SLVT share slightly.
     - Run on the trial placement only, not on a final database: SLVT 13.3% of 61,678 cells,
       against 13.4% without the spares.
   * - Clock tree (``scripts/check_clock_tree.py``)
     - Counts the spare flops' clock pins among the register clock pins, and fails if there
       are none or one is open.
     - Not run on a routed database of this layout. The count alone read 44, none open, on the
       grid-stage database, and the check failed on a routed database built without spares.
   * - LVS (sign-off)
     - Compares the GDS with the final netlist. The spares are ordinary cells in both, their
       open outputs are pins without a net, and the tie nets are ordinary nets.
     - Not run, since no GDS of this layout exists yet.

Functional ECO 1
================

Release 1.5 carried revision 1 (interface description, Revisions) as an ECO of 163 cells on
release 1.4's final routed database: 5 flops, 68 cells of mapped logic, 32 input taps and 58
repeaters on the long connections, and it moved no cell of revision 0. Its build and sign-off
are recorded in runs/eco1.rst and runs/release_1.5.rst. From release 2.0 on, revision 1 is in
the RTL and gets a layout of its own, so the ECO's patch, stages and sign-off configuration are
no longer in the tree. You rebuild release 1.5 from its tag ``v1.5`` with that tag's own
``make signoff``.

Verification plan
=================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Method
   * - Service protocol
     - Murphi message model ``ifs_messages.m`` and cycle model ``ifs_cycles.m``, run by
       ``make model`` before the sequencer RTL
   * - Architectural correctness
     - Python reference model (``make model-test``); the testbench compares the restored
       image and CRC with it
   * - Ports and registers
     - Self-checking top-level testbench, written from the interface description, with four
       core models, a fabric memory and a register-port master
   * - Service disable
     - Bench run ``+test=disable``, with a directed check for each outcome in the interface
       description's "Service of a disabled core"
   * - Throughput
     - Workload run, printing ``FIGURE spill_cycles`` and ``FIGURE fill_latency``
   * - Memory BIST
     - BIST run, printing ``FIGURE mbist_cycles`` and the fail bit of every macro
   * - Resets
     - Each reset alone and together, in mid-traffic, at the minimum length, from a random
       state and in each cycle of a register transfer, with an access in the first cycle
       after each reset ends
   * - Scan
     - Shift simulation through every chain
   * - Reset values
     - Four-state simulation in which no control output is unknown after reset
   * - Implementation
     - Sign-off of timing at both corners in every mode, IR drop, DRC and LVS; own scripts
       for pin order, floorplan, chains, clock slew and the Vt mix

The reference model follows "The Formal Verification Technology Used for the AAMP5 and
AAMP-FV" (sections "General Microprocessor Correctness", "Specializing Correctness
Criterion to the AAMP5" and "Formal Correctness Statement"). State is captured only at a
visible state, which for this unit is a drained boundary with no outstanding ID, and the
abstraction function is a projection of the core's L1 lines, tags and registers onto the
image. A restore is correct when the projection of the restored core equals the saved image.

Protocol models
---------------

The message model has two cores, one line and one ID per core, an MSI interconnect with a
blocking home, the serviced core's L1, the clamp bits as the sequencer sets them, snoop
retry, error responses, resets of ``rst_n`` and the save and restore of the line. Any message
that a state does not expect is an error. The cycle model has one core port with two IDs,
the clamp, scoreboard and hold_ack pipelines, and the spill start as a level with a
three-beat image. Both check ownership, data, order and deadlock. Each row below is what a
model found, or a choice that it forced.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Model
     - Result
   * - ``ifs_messages.m``
     - Without the wait for ``cK_hold_ack``, an invalidate delivered before snoop hold
       reached the core after its spill and met the scan state.
   * - ``ifs_messages.m``
     - Without the error responses of ``cK_lost``, a fenced core answered a snoop from a lost
       line.
   * - ``ifs_messages.m``
     - With the holds kept in FENCED, another core's request for a line of the fenced core
       never completed.
   * - ``ifs_messages.m``
     - With the clamps released by ``rst_n`` in TEST, a snoop reached the core under test.
   * - ``ifs_messages.m``
     - The core halts at an instruction boundary when ``cK_spill_start`` rises, not at issue
       stop, and resumes only when all four clamp bits are low.
   * - ``ifs_messages.m``
     - The resume window must outlast every transaction that the reset left untracked.
   * - ``ifs_messages.m``
     - A write-back that lost its race with a forward is acknowledged without writing
       memory.
   * - ``ifs_messages.m``
     - RELEASE of a lost core is left to the integration, after the core's own reset and
       after the interconnect has dropped its lines.
   * - ``ifs_cycles.m``
     - The drain stays safe down to a 5-cycle clamp wait, because the check after
       ``cK_hold_ack`` catches a late issue, and fails at 4. The 8-cycle wait leaves 3 cycles
       of margin.
   * - ``ifs_cycles.m``
     - ``cK_hold_ack`` must fall within 4 cycles of a hold falling. A fall of 14 cycles let a
       stale acknowledgement start the next spill while snoops were still delivered.
   * - ``ifs_cycles.m``
     - The core must abandon a transfer within 4 cycles of its start falling. An abandon of
       14 cycles put a stale beat into the next spill after a cancel.
   * - ``ifs_cycles.m``
     - An issue and a done on one ID in one cycle are reached and leave the ID set, and no
       sequencer stall beyond the stated ones is needed.

The models leave out interrupts (inbound hold is modeled only through ``cK_hold_ack``),
more than one line, the ECC and CRC arithmetic, the pattern engine and BIST, and the timing
of ``rst_n``. The message model has no RELEASE.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Run
     - States
     - Rules fired
     - Time
   * - ``ifs_messages.m``
     - 63,234
     - 276,004
     - under 1 s
   * - ``ifs_cycles.m``
     - 24,268
     - 796,964
     - 6 s

``make model`` also runs seven seeded faults, one for each of the first four and the
ninth to eleventh rows above, and fails unless each is found.
