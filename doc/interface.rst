=====================
Ports and registers
=====================

This is what you see at the ports and registers of ``ifs``, with the outcome wherever two
requests meet on one address or resource. Cycles are ``clk`` cycles at the pins unless a
row says otherwise. A signal is sampled at the rising edge that ends its cycle.

Ports
=====

Core ports
----------

Each core K (0 to 3) has the 605 signals below. Every input passes an input register in the
core port and every output leaves from an output register there. All are in the ``clk``
domain.

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 12 50

   * - Port
     - Dir
     - Width
     - Value in reset
     - Meaning
   * - ``cK_clamp``
     - out
     - 4
     - record
     - Bit 0 issue stop, bit 1 snoop hold, bit 2 inbound hold, bit 3 output hold
   * - ``cK_lost``
     - out
     - 1
     - record
     - The core's state was lost and it is fenced. Snoops to it end with an error response.
   * - ``cK_reset``
     - out
     - 1
     - 0
     - Core reset after the scan test, active high
   * - ``cK_hold_ack``
     - in
     - 1
     -
     - Snoop and inbound hold are in effect and everything delivered before them completed
   * - ``cK_txn_issue``, ``cK_txn_issue_id``
     - in
     - 1 + 6
     -
     - The core issued a fabric transaction with this ID
   * - ``cK_txn_done``, ``cK_txn_done_id``
     - in
     - 1 + 6
     -
     - The transaction with this ID completed
   * - ``cK_spill_start``
     - out
     - 1
     - 0
     - Level, high while a spill or a readback is in progress
   * - ``cK_spill_valid``, ``cK_spill_data``
     - in
     - 1 + 256
     -
     - Spill or readback beat
   * - ``cK_spill_ready``
     - out
     - 1
     - 0
     - Registered ready for the spill beat
   * - ``cK_fill_start``
     - out
     - 1
     - 0
     - Level, high while a fill is in progress
   * - ``cK_fill_req``
     - in
     - 1
     -
     - Request for the next fill beat, at most one a cycle
   * - ``cK_fill_valid``
     - out
     - 1
     - 0
     - Fill beat valid, exactly 4 cycles after its request
   * - ``cK_fill_data``
     - out
     - 256
     -
     - Fill beat, valid only while ``cK_fill_valid`` is high
   * - ``cK_test_shift``, ``cK_test_capture``
     - out
     - 1 + 1
     - 0
     - Scan shift and capture commands
   * - ``cK_test_in``
     - out
     - 32
     - 0
     - Scan stimulus, one bit a channel
   * - ``cK_test_out``
     - in
     - 32
     -
     - Scan response, one bit a channel

A core that is not selected sees 0 on its starts, ready, ``cK_fill_valid``, test outputs and
``cK_reset``. Its clamp and ``cK_lost`` come from the record and are 0 unless it is the
serviced core.

Fabric port
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - Port
     - Dir
     - Width
     - Value in reset
     - Meaning
   * - ``fab_req_valid``
     - out
     - 1
     - 0
     - Read request. Valid and address stay stable until the request is taken.
   * - ``fab_req_ready``
     - in
     - 1
     -
     - The request is taken in a cycle with valid and ready both high
   * - ``fab_req_addr``
     - out
     - 40
     -
     - Byte address of a 16-byte word
   * - ``fab_rsp_valid``
     - in
     - 1
     -
     - Response, in request order, never back-pressured
   * - ``fab_rsp_err``
     - in
     - 1
     -
     - Error response, qualified by ``fab_rsp_valid``
   * - ``fab_rsp_data``
     - in
     - 128
     -
     - Read data

Register, clock and scan ports
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - Port
     - Dir
     - Width
     - Value in reset
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     -
     - Reset of the ``clk`` domain, active low
   * - ``por_n``
     - in
     - 1
     -
     - Power-on reset of both domains and of the service record, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - Register-port clock
   * - ``reg_rst_n``
     - in
     - 1
     -
     - Reset of the ``reg_clk`` domain, active low
   * - ``reg_req``
     - in
     - 1
     -
     - Request, ``reg_clk`` domain
   * - ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1 + 8 + 32
     -
     - Write enable, word address, write data, stable while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - 1
     - 0
     - Acknowledge, ``reg_clk`` domain
   * - ``reg_rdata``
     - out
     - 32
     -
     - Read data, valid only while ``reg_ack`` is high
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 + 1
     -
     - Shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32 + 32
     -
     - Scan chains

Registers
=========

``reg_addr`` is a word address and every register is 32 bits. Reserved addresses read 0 and
ignore writes. Bits outside a register's fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 7 18 10 10 55

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x49465314
     - [31:8] 0x494653, [7:4] REVISION (1), [3:0] ``LANES`` (4). Revision 0 reads 0x49465304.
   * - 0x01
     - COMMAND
     - WO
     -
     - Bit 0 SERVICE, bits [5:4] CORE, bit 1 CANCEL, bit 2 BIST_START, bit 3 RELEASE. Bits act
       as pulses and read 0.
   * - 0x02
     - STATE
     - RO
     - 0
     - [3:0] PHASE, [5:4] CORE, bit 6 BUSY (PHASE not IDLE), bit 7 IMAGE_VALID, bit 8
       FENCED, bit 9 LOST, bit 10 BIST_DONE, bit 11 BIST_FAIL (any macro), bit 12
       RESUME_WINDOW
   * - 0x03
     - STATUS
     - RW1C
     - 0
     - Sticky bits, see below
   * - 0x04
     - PATTERN_BASE_LO
     - RW
     - 0
     - Byte address [31:0] of the pattern set. Bits [3:0] read back as written and are taken
       as 0.
   * - 0x05
     - PATTERN_BASE_HI
     - RW
     - 0
     - [7:0] byte address [39:32]
   * - 0x06
     - DRAIN_TIMEOUT
     - RW
     - 4,096
     - Drain watchdog, in cycles
   * - 0x07
     - TEST_TIMEOUT
     - RW
     - 1,048,576
     - TEST watchdog, in cycles
   * - 0x08
     - FABRIC_TIMEOUT
     - RW
     - 2,048
     - Cycles without a fabric response while a read is requested or owed. Each response
       restarts the count.
   * - 0x09
     - ECC_INJECT
     - RW
     - 0
     - Bit 0 ARM, [3:2] COUNT (1 to 3 bits flipped, 0 acts as 1), [9:8] LANE, [22:16] BIT
       (0 to 71 in the lane codeword, further bits BIT+1 and BIT+2 mod 72)
   * - 0x0A
     - ECC_CORRECTED
     - RO
     - 0
     - Corrected single errors in the last fill and readback reads, saturating, cleared when
       a SERVICE is accepted
   * - 0x0B
     - IMAGE_CRC
     - RO
     - 0
     - CRC-32 of the saved image (record)
   * - 0x0C
     - BIST_FAIL
     - RO
     - 0
     - [21:0] sticky fail bit per macro, cleared at BIST_START
   * - 0x0D
     - MISR_LO
     - RO
     - 0
     - Last compared MISR [31:0]
   * - 0x0E
     - MISR_HI
     - RO
     - 0
     - Last compared MISR [63:32]
   * - 0x0F
     - FAIL_PATTERN
     - RO
     - 0
     - [15:0] first pattern whose signature mismatched, bit 31 valid, cleared when TEST starts
   * - 0x10
     - SCRATCH
     - RW
     - 0
     - No function
   * - 0x11
     - CYCLES
     - RO
     - 0
     - Cycles of the last completed spill, from the rise of ``cK_spill_start`` to the last
       beat stored
   * - 0x12
     - CORE_DISABLE
     - RW
     - 0
     - [3:0] DISABLE: bit K set refuses every SERVICE of core K (see "Where requests meet").
       Bits [31:4] read 0 and ignore writes. Only ``por_n`` clears it (see below).
   * - 0x3F
     - BRIDGE_STATUS
     - RW1C
     - 0
     - Bit 0 CAUGHT, an access was caught by a reset (``reg_clk`` domain)

CORE_DISABLE lists the cores that platform firmware has retired. A SERVICE of a retired core
would clamp a core that may be powered down, and its drain would end only at the watchdog;
the register refuses it instead. ``por_n`` clears it. ``rst_n`` alone and ``reg_rst_n`` alone
keep it, so that a reset of the cluster or of the register port never admits a retired core
again: the list is platform state, like the service record, and firmware writes it once after
power-on.

PHASE codes are IDLE 0, BIST 1, CLAMP 2, DRAIN 3, SPILL 4, TEST 5, FILL 6, READBACK 7,
ADMIT 8 and FENCED 9. The ECC codeword bits are the data in [63:0] and the check byte in
[71:64]. A single injected error is counted twice in ECC_CORRECTED, once in the fill read and
once in the readback read.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Bit
     - STATUS field
     - Set when
   * - 0
     - DONE
     - A service reaches IDLE from ADMIT, or enters FENCED
   * - 1
     - REFUSED_BIST
     - SERVICE during BIST, or BIST_START while not IDLE
   * - 2
     - REFUSED_BUSY
     - SERVICE while not IDLE and not in BIST
   * - 3
     - DRAIN_TIMEOUT
     - The drain watchdog expired
   * - 4
     - PROTOCOL_ERROR
     - A scoreboard saw a done without an issue, or a second issue of an outstanding ID
   * - 5
     - CANCELLED
     - A cancel in CLAMP, DRAIN or SPILL
   * - 6
     - TEST_ABORTED
     - TEST ended before its last signature
   * - 7
     - FABRIC_ERROR
     - An error response during TEST
   * - 8
     - FABRIC_TIMEOUT
     - FABRIC_TIMEOUT cycles passed without a fabric response while a read was requested or
       owed
   * - 9
     - TEST_WATCHDOG
     - The TEST watchdog expired
   * - 10
     - SIGNATURE_MISMATCH
     - A signature did not match. Set, with the mismatch written into the service record,
       4 cycles after the last unload shift of the compared response at the pins
   * - 11
     - ECC_CORRECTED
     - A single error was corrected
   * - 12
     - ECC_UNCORRECTABLE
     - An uncorrectable error was read
   * - 13
     - CRC_MISMATCH
     - The fill CRC differed from the saved image's CRC
   * - 14
     - READBACK_MISMATCH
     - A readback beat or the readback CRC differed
   * - 15
     - RESET_RELEASE
     - ``rst_n`` released the clamps of a service before TEST
   * - 16
     - RESET_RESUME
     - ``rst_n`` resumed a service at the core reset sequence
   * - 17
     - CANCEL_IGNORED
     - A cancel after TEST has ended, or while it ends after a CANCEL or the TEST watchdog, up
       to ADMIT, and a cancel in the cycle in which the run completes
   * - 18
     - REFUSED_DISABLED
     - A SERVICE was refused because its core's CORE_DISABLE bit was set when it would have
       been accepted
   * - [27:24]
     - PROTOCOL_CORES
     - The scoreboard of core K saw a protocol error (bit 24 + K)

Protocols
=========

Register handshake
------------------

The port is four-phase. You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable. The unit performs the access in the ``clk`` domain and raises
``reg_ack`` with ``reg_rdata`` valid. You drop ``reg_req``, and the unit drops ``reg_ack``.
You may raise the next request only after you have seen ``reg_ack`` low. Without a reset
``reg_ack`` rises within 8 ``reg_clk`` cycles of ``reg_req``. The request crosses to ``clk``
through a two-flop synchronizer, the access takes one ``clk`` cycle, and the acknowledge
crosses back through another. A write takes effect in the ``clk`` cycle of the access, so a
read that follows its acknowledge sees it.

Service handshake with the core
-------------------------------

The clamp, drain and spill steps relate at the pins as below, counted from the first cycle
in which the sequencer holds CLAMP.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Event
   * - 0
     - CLAMP starts. Issue stop is in the sequencer's register.
   * - 1
     - ``cK_clamp[0]`` is high at the pins.
   * - 1 to 4
     - The core may still issue. An issue in these cycles, the first one included, is
       tracked and waited for.
   * - 5 on
     - The core issues nothing while issue stop stays high.
   * - 8
     - DRAIN starts and reads the scoreboard, which has seen every issue up to cycle 4.
   * - D
     - With the scoreboard empty, snoop and inbound hold rise in the sequencer's register, and
       at the pins in D+1. D is 9, or 4 cycles after the last ``cK_txn_done`` at the pins if
       that is later.
   * - A
     - ``cK_hold_ack`` is high at the pins. The sequencer sees it in A+1 and waits three
       cycles so that the scoreboard has taken every issue and done seen up to A. It then
       checks the scoreboard and ``cK_hold_ack`` again and raises ``cK_spill_start``, which is
       at the pins in A+7. If an ID is outstanding or ``cK_hold_ack`` is low at the recheck,
       the holds are dropped and the wait starts over.

An issue sets its ID in the scoreboard and a done clears it. An issue and a done on the same
ID in one cycle leave it set. If the ID was not set, the done is a protocol error and the issue
leaves the ID set. A done for an ID that is not set, and an issue of an ID that is
set and not cleared by a done in the same cycle, are protocol errors. They set
PROTOCOL_ERROR and the core's bit in PROTOCOL_CORES, the scoreboard keeps its bit as it
was, and the service goes on. Inside the resume window after ``rst_n`` a done for an ID that
is not set is ignored.

Spill
-----

While ``cK_spill_start`` is high, a beat is taken in each cycle in which
``cK_spill_valid`` and ``cK_spill_ready`` are both high at the pins. A spill is 1,280 beats
in image order (see the specification's image format). A core that keeps valid high completes
it within 1,350 cycles of the rise of ``cK_spill_start``. After the last beat is stored,
IMAGE_VALID and IMAGE_CRC are set and ``cK_spill_start`` falls. Beats offered while
``cK_spill_start`` is low are dropped, and ``cK_spill_ready`` is then low.

Fill
----

``cK_fill_start`` rises once the read-ahead FIFO is filled. The fill latency is counted in
clock edges, from the edge that launches ``cK_fill_req`` to the edge at which the core
captures ``cK_fill_data``, and is exactly 4. As pin levels, a ``cK_fill_req`` high in cycle n
is answered by ``cK_fill_valid`` high with the beat in cycle n+3. Beats come
in image order, and ``cK_fill_valid`` is low in every other cycle. After 1,280 requests
``cK_fill_start`` falls. Requests beyond 1,280, and requests while ``cK_fill_start`` is low,
are ignored.

Readback
--------

After FILL, ``cK_spill_start`` stays low for at least 8 cycles and rises again. The core
sends its restored image with the spill handshake, and each beat is compared with the saved
beat. ``cK_spill_ready`` may fall while the FIFO refills.

Level starts
------------

The core transfers only while its start is high. When a start falls the core abandons the
transfer within 4 cycles and restarts from beat 0 at the next rise. The unit keeps each start
low for at least 8 cycles between transfers.

Test channels
-------------

During TEST the selected core sees the scan commands and output hold. A shift cycle has
``cK_test_shift`` at 1. Pattern p is loaded by L = 32S shift cycles and captured by one cycle
with ``cK_test_capture`` at 1 and ``cK_test_shift`` at 0. Cycles with both at 0 are gaps and
can occur anywhere. In a shift cycle each channel c shifts ``cK_test_in[c]`` into its chain,
and ``cK_test_out[c]`` is the bit shifted out. After the last capture an unload-only pass of
L shift cycles follows with ``cK_test_in`` at 0. The decompressor, MISR and signature order
are given in the specification.

After every exit from TEST, ``cK_reset`` is high for 16 cycles with ``cK_clamp`` at 1111.
It falls, 8 cycles later the clamp goes to 0111, and 8 cycles after that FILL starts. PHASE
reads TEST, or after a resume the phase in which ``rst_n`` came, until FILL starts.

Fabric
------

A read request is taken in a cycle with ``fab_req_valid`` and ``fab_req_ready`` both high,
and valid and address stay stable until then. Responses come in request order with a latency
of at most 1,024 cycles and are never back-pressured. FABRIC_TIMEOUT cycles without a
response while a read is requested or owed (each response restarts the count), or an error
response, end TEST. Responses that arrive after TEST has ended, or while
the ``clk`` domain is in reset, are dropped, and the unit keeps counting the reads that it
still owes.

Where requests meet
===================

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Request and state
     - Outcome
   * - SERVICE in IDLE
     - Accepted. CLAMP with CORE, IMAGE_VALID and ECC_CORRECTED cleared.
   * - SERVICE in IDLE inside the resume window
     - Held until the window ends, then accepted. A later SERVICE in the window replaces
       it, and a CANCEL withdraws it.
   * - SERVICE in BIST
     - Refused, REFUSED_BIST
   * - SERVICE in any other phase
     - Refused, REFUSED_BUSY
   * - BIST_START in IDLE
     - BIST runs, BIST_DONE and BIST_FAIL cleared at the start
   * - BIST_START in IDLE while a SERVICE is held in the resume window, or in the cycle in
       which the window ends and the held SERVICE is accepted
     - Refused, REFUSED_BIST
   * - BIST_START in any other phase, FENCED included
     - Refused, REFUSED_BIST
   * - RELEASE in FENCED
     - Clamps and ``cK_lost`` released, IDLE
   * - RELEASE in any other phase
     - No effect
   * - Several command bits in one write
     - They act in the order RELEASE, CANCEL, SERVICE, BIST_START, each on the phase that the
       one before left. CANCEL with SERVICE in DRAIN cancels and starts a new service.
       SERVICE with BIST_START in IDLE starts the service and refuses BIST with
       REFUSED_BIST. RELEASE with SERVICE in FENCED releases and starts a new service.
       CANCEL with SERVICE in CLAMP, DRAIN or SPILL, and RELEASE with SERVICE in FENCED,
       leave every clamp bit low at the pins for one cycle before the new CLAMP.

Service of a disabled core
--------------------------

CORE_DISABLE is read when a SERVICE would be accepted: in IDLE in the cycle in which the
command is taken, or for a SERVICE held in the resume window, in the cycle in which the window
ends. A refused SERVICE raises no clamp and changes nothing of the service record: PHASE, CORE,
IMAGE_VALID, IMAGE_CRC, FENCED, LOST and ECC_CORRECTED keep their values, and no ``cK_``
output moves. REFUSED_DISABLED is set in STATUS within three cycles of the command's access, so
a read that follows the command's acknowledge sees it. Where the phase refuses a SERVICE
anyway, CORE_DISABLE is not read.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Request and state
     - Outcome
   * - SERVICE of a disabled core in IDLE
     - Refused, REFUSED_DISABLED. IDLE.
   * - SERVICE of a disabled core in IDLE inside the resume window
     - Held as any SERVICE. When the window ends it is refused, REFUSED_DISABLED, if the bit
       of its core is set then, and accepted if it is clear then. A later SERVICE in the window
       replaces it, and its own core is the one judged. A CANCEL withdraws it, and nothing is
       set.
   * - SERVICE of a disabled core in BIST
     - Refused, REFUSED_BIST, as for any core
   * - SERVICE of a disabled core in CLAMP to ADMIT, or in FENCED
     - Refused, REFUSED_BUSY, as for any core
   * - RELEASE with SERVICE of a disabled core, in FENCED
     - The RELEASE acts: clamps and ``cK_lost`` released, IDLE. Then the SERVICE is refused,
       REFUSED_DISABLED. The unit stays IDLE.
   * - CANCEL with SERVICE of a disabled core, in CLAMP, DRAIN or SPILL
     - The CANCEL acts: clamps released, IDLE, CANCELLED. Then the SERVICE is refused,
       REFUSED_DISABLED.
   * - CANCEL with SERVICE of a disabled core, in IDLE
     - The CANCEL has no effect (it withdraws a held SERVICE inside the resume window). Then
       the SERVICE is refused, REFUSED_DISABLED, or held if the window is still open.
   * - SERVICE of a disabled core with BIST_START, in IDLE
     - The SERVICE is refused, REFUSED_DISABLED, and BIST runs. REFUSED_BIST is not set.
   * - CORE_DISABLE written while a SERVICE is held in the resume window
     - The held SERVICE is judged by the value that CORE_DISABLE has when the window ends:
       a bit set before then refuses it, a bit cleared before then lets it be accepted.
   * - CORE_DISABLE written while a SERVICE is being accepted
     - A SERVICE that is not held is accepted or refused within three cycles of its access,
       before its acknowledge, and accesses do not overlap. It is judged by every
       CORE_DISABLE write acknowledged before it, and by none after it. A write never stops or
       changes a service that was accepted: setting the bit of the core in service leaves the
       service running to its end.
   * - ``por_n`` alone
     - CORE_DISABLE reads 0 after the reset
   * - ``rst_n`` alone
     - CORE_DISABLE keeps its value, and the first SERVICE after the reset is judged by it
   * - ``reg_rst_n`` alone
     - CORE_DISABLE keeps its value
   * - A CORE_DISABLE write caught by a reset
     - As any register write under "Resets in a register transfer": performed once or not at
       all

Cancel
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Phase
     - Outcome of CANCEL
   * - IDLE, BIST, FENCED
     - No effect
   * - CLAMP, DRAIN, SPILL
     - ``cK_spill_start`` low, clamps released, IDLE, IMAGE_VALID cleared, CANCELLED
   * - TEST
     - TEST ends early, TEST_ABORTED, then the core reset sequence, FILL, READBACK and ADMIT
   * - TEST after it has ended, or while it ends after a CANCEL or the TEST watchdog, and
       FILL, READBACK, ADMIT
     - Ignored, CANCEL_IGNORED

Events in one cycle
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Events
     - Outcome
   * - Issue and done on one ID
     - The ID stays outstanding
   * - Issue in the cycle in which ``cK_clamp[0]`` rises at the pins
     - Tracked, and DRAIN waits for its done
   * - Drain watchdog expiry and ``cK_hold_ack`` seen
     - The expiry wins. Clamps released, IDLE, DRAIN_TIMEOUT.
   * - Drain watchdog expiry and CANCEL
     - Clamps released, IDLE, with both DRAIN_TIMEOUT and CANCELLED
   * - TEST watchdog expiry and CANCEL
     - TEST ends early with both TEST_WATCHDOG and TEST_ABORTED
   * - Run complete and an abort cause (fabric error, fabric time-out, watchdog)
     - Every cause present sets its bit, and any abort cause sets TEST_ABORTED
   * - Run complete and CANCEL
     - The run ends as complete, CANCEL_IGNORED
   * - A STATUS bit set by an event and cleared by a write
     - The bit stays set
   * - ECC_INJECT written in the cycle its flip is applied
     - The write wins, so ARM takes the written value, and an armed write applies to the next
       data beat

Register writes during a service
--------------------------------

A write takes effect at once. A time-out value is read when its watchdog starts, so a write
during DRAIN or TEST applies to the next service. PATTERN_BASE is sampled at TEST entry.
ECC_INJECT applies to the next store write of a line or register beat (any beat but a tag
beat), which may be a spill beat of the running service. A time-out of 0 expires in the first
cycle of its watchdog. SCRATCH and the read-only registers are unaffected by a service. A
CORE_DISABLE write applies to the next SERVICE that is accepted, as above.

Resets in a service
-------------------

A reset of ``rst_n`` alone keeps the service record. The table gives the outcome by the phase
in the record when the synchronized reset is seen.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Phase
     - Outcome after the release
   * - IDLE, BIST
     - IDLE. A BIST cut short is not restarted and BIST_DONE stays 0.
   * - CLAMP, DRAIN, SPILL
     - Clamps released, IDLE, IMAGE_VALID cleared, RESET_RELEASE
   * - TEST, FILL, READBACK
     - Core reset sequence, FILL from the store with the image and CRC kept, READBACK, the
       usual outcome, RESET_RESUME
   * - ADMIT
     - ADMIT completes
   * - FENCED
     - Stays FENCED, LOST as it was

During ``rst_n`` the clamps and ``cK_lost`` hold their record values and every other output
is at its reset value, CORE_DISABLE aside, which keeps its value. ``reg_rst_n`` alone leaves
the service running. ``por_n`` clears everything, record and CORE_DISABLE included, and the
clamps fall.

Resets in a register transfer
-----------------------------

Either reset clears both halves of the bridge handshake, the other domain's half through a
synchronizer. At the rated clocks the reset ends at the second or the third ``reg_clk`` edge
after the later pin rises, and a request raised after the third edge is a new access. A request
that is still high when the reset ends and was not acknowledged is acknowledged as caught. A
request that falls during the reset gets no caught acknowledge and does not set CAUGHT.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Reset arrives
     - Outcome
   * - Before the request reached the ``clk`` domain
     - Not performed. Acknowledged after the reset with read data 0, CAUGHT set.
   * - After the access was performed, before ``reg_ack`` rose
     - Performed once. Acknowledged after the reset with read data 0, CAUGHT set.
   * - While ``reg_ack`` is high and ``reg_req`` still high
     - Performed once. ``reg_ack`` falls in the reset and rises again after it as a caught
       acknowledge with read data 0, CAUGHT set.
   * - After ``reg_req`` fell, before ``reg_ack`` fell
     - Performed once. ``reg_ack`` falls in the reset, CAUGHT is not set.
   * - Request raised before the reset has ended
     - Treated as caught, acknowledged without being performed, CAUGHT set
   * - Request raised after the reset has ended
     - A new access, performed

Memory BIST and services
------------------------

BIST owns every macro while it runs, so a SERVICE during BIST and a BIST_START during a
service are refused as above. BIST clears IMAGE_VALID. A service after BIST reloads the
pattern memories at TEST entry, so BIST never changes the outcome of a later test.

Revisions
=========

The ID register's REVISION field tells the revisions apart. This document specifies
revision 1.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - REVISION
     - Releases
     - What it has
   * - 0
     - 1.0 to 1.4
     - ID reads 0x49465304, address 0x12 is reserved and STATUS bit 18 reads 0.
   * - 1
     - 1.5 as ECO 1 on the layout of release 1.4, and 2.0 as a new layout
     - Revision 0 with a per-core service disable: CORE_DISABLE at 0x12, STATUS bit 18
       REFUSED_DISABLED, and the outcomes of "Service of a disabled core" under "Where requests
       meet". ID reads 0x49465314.

Every other register, port and outcome is the same in both revisions. Releases 1.0 to 1.5
depart from this document in six cases, which the RTL on main mends: a reset
of ``rst_n`` in TEST after a signature mismatch admits the core, an expiry of a watchdog in the
cycle in which a CANCEL acts sets only the CANCEL's bit, a BIST_START taken in the cycle in
which a held SERVICE is accepted is neither run nor refused, an ECC_INJECT write in the cycle
of an armed flip or the cycle after it is never applied, the first BIST write can meet a
late select, and a CANCEL in the four cycles between TEST entry and the first scan shift
leaves FAIL_PATTERN of an earlier run, and PATTERN_BASE, FABRIC_TIMEOUT and TEST_TIMEOUT are
read, and the TEST watchdog started, four cycles after TEST entry. The last layout built on
main, of commit 658dd84, mends the first five cases and keeps the sixth.
