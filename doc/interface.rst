==============================
Ajaccio-IMA interface manual
==============================

This manual gives what is seen at the pins and registers of ``ima_chip``. The
architecture behind it is described in the Ajaccio-IMA specification.

Ports
=====

The functional outputs drive a 10 pF board load through 16 mA pads. Timing
budgets are given at the pins, at the slow corner, against the rising edge of
the named clock. An input budget is the latest time after the clock edge at
which the board may change the input, and an output budget is the board's share
of the cycle after the chip's clock-to-output. An input may change at the clock
edge itself (minimum delay 0).

.. list-table:: Framer bus (west edge)
   :header-rows: 1
   :widths: 22 10 22 12 34

   * - Port
     - Dir.
     - Pad
     - Clock
     - Budget
   * - ``fr_rx_data[7:0]``
     - in
     - ``sg13g2_IOPadIn``
     - ``fr_clk``
     - valid 10 ns after the edge
   * - ``fr_rx_link[2:0]``
     - in
     - ``sg13g2_IOPadIn``
     - ``fr_clk``
     - valid 10 ns after the edge
   * - ``fr_rx_valid``
     - in
     - ``sg13g2_IOPadIn``
     - ``fr_clk``
     - valid 10 ns after the edge
   * - ``fr_rx_alarm``
     - in
     - ``sg13g2_IOPadIn``
     - ``fr_clk``
     - valid 10 ns after the edge
   * - ``fr_tx_req``
     - in
     - ``sg13g2_IOPadIn``
     - ``fr_clk``
     - valid 10 ns after the edge
   * - ``fr_tx_link[2:0]``
     - in
     - ``sg13g2_IOPadIn``
     - ``fr_clk``
     - valid 10 ns after the edge
   * - ``fr_tx_data[7:0]``
     - out
     - ``sg13g2_IOPadOut16mA``
     - ``fr_clk``
     - 7 ns setup left to the framer
   * - ``fr_clk``
     - out
     - ``sg13g2_IOPadOut16mA``
     - 
     - forwarded clock, 20 ns

.. list-table:: UTOPIA bus (east edge)
   :header-rows: 1
   :widths: 22 10 22 12 34

   * - Port
     - Dir.
     - Pad
     - Clock
     - Budget
   * - ``utp_clk``
     - in
     - ``sg13g2_IOPadIn``
     - 
     - 20 ns, asynchronous to ``clk``
   * - ``utp_rx_data[7:0]``
     - out, tri-state
     - ``sg13g2_IOPadTriOut16mA``
     - ``utp_clk``
     - 8 ns left to the ATM layer (clock to output under 12 ns)
   * - ``utp_rx_soc``
     - out, tri-state
     - ``sg13g2_IOPadTriOut16mA``
     - ``utp_clk``
     - as ``utp_rx_data``
   * - ``utp_rx_clav``
     - out, tri-state
     - ``sg13g2_IOPadTriOut16mA``
     - ``utp_clk``
     - as ``utp_rx_data``
   * - ``utp_rx_enb_n``
     - in
     - ``sg13g2_IOPadIn``
     - ``utp_clk``
     - valid 9 ns after the edge
   * - ``utp_rx_addr[4:0]``
     - in
     - ``sg13g2_IOPadIn``
     - ``utp_clk``
     - valid 9 ns after the edge
   * - ``utp_tx_data[7:0]``
     - in
     - ``sg13g2_IOPadIn``
     - ``utp_clk``
     - valid 9 ns after the edge
   * - ``utp_tx_soc``
     - in
     - ``sg13g2_IOPadIn``
     - ``utp_clk``
     - valid 9 ns after the edge
   * - ``utp_tx_enb_n``
     - in
     - ``sg13g2_IOPadIn``
     - ``utp_clk``
     - valid 9 ns after the edge
   * - ``utp_tx_addr[4:0]``
     - in
     - ``sg13g2_IOPadIn``
     - ``utp_clk``
     - valid 9 ns after the edge
   * - ``utp_tx_clav``
     - out, tri-state
     - ``sg13g2_IOPadTriOut16mA``
     - ``utp_clk``
     - as ``utp_rx_data``

.. list-table:: Control, SPI, JTAG and test (north and south edges)
   :header-rows: 1
   :widths: 22 10 22 12 34

   * - Port
     - Dir.
     - Pad
     - Clock
     - Budget
   * - ``clk``
     - in
     - ``sg13g2_IOPadIn``
     - 
     - 10 ns (40 ns in shift)
   * - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - asynchronous
     - 10 ns to the reset synchronizers
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - ``sg13g2_IOPadIn``
     - asynchronous
     - oversampled by ``clk`` (see `SPI port`_)
   * - ``spi_miso``
     - out
     - ``sg13g2_IOPadOut16mA``
     - ``clk``
     - 10 ns from its register to the pin
   * - ``tck``
     - in
     - ``sg13g2_IOPadIn``
     - 
     - 100 ns, asynchronous to ``clk``
   * - ``tms``, ``tdi``
     - in
     - ``sg13g2_IOPadIn``
     - ``tck``
     - valid 40 ns after the edge
   * - ``tdo``
     - out, tri-state
     - ``sg13g2_IOPadTriOut16mA``
     - ``tck``
     - 40 ns left to the tester
   * - ``trst_n``
     - in
     - ``sg13g2_IOPadIn``
     - asynchronous
     - 10 ns to the TAP
   * - ``test_mode``
     - in
     - ``sg13g2_IOPadIn``
     - static
     - held low in functional use
   * - ``scan_en``
     - in
     - ``sg13g2_IOPadIn``
     - ``clk``
     - valid 10 ns after the edge in shift, held low otherwise

In ``shift`` mode the inputs are timed with a 10 ns budget against ``clk``, and
in ``bscan`` mode the functional pins with a 40 ns budget against ``tck``. Each
functional signal pad has a boundary-scan cell (see `Boundary-scan register`_).
The supply pads are listed in the Ajaccio-IMA integration notes.

Framer bus
==========

The framer bus carries the eight links in both directions, one byte per
``fr_clk`` cycle in each direction, in any link order. ``fr_clk`` is ``clk``
divided by two and forwarded from the chip, and all framer-bus signals are
timed against its rising edge at the pin.

Receive
-------

In each ``fr_clk`` cycle the framer presents ``fr_rx_valid``, ``fr_rx_data``
and ``fr_rx_link``. The chip takes the byte for link ``fr_rx_link`` at the
rising edge when ``fr_rx_valid`` is 1. The bytes of one link must come in line
order, and the links may interleave freely. ``fr_rx_alarm`` reports the alarm
state of the framer's line (loss of signal, loss of frame or AIS) for the link
on ``fr_rx_link``, in each cycle whether or not a byte is valid. The link's
alarm state changes only in cycles that present that link. While it is set, the
link is held out of delineation and its cell in progress is abandoned.

Transmit
--------

In any ``fr_clk`` cycle the framer may request the next byte of link
``fr_tx_link`` by setting ``fr_tx_req``. The chip answers a request sampled at
rising edge n with the byte on ``fr_tx_data`` after edge n + 2, and the framer
samples it at edge n + 3. This latency is fixed whatever the link, the cell
type or the load. Requests for any link may follow in consecutive cycles. Each
link's bytes form a continuous cell stream, with idle cells where no cell is
ready. In a cycle that answers no request, ``fr_tx_data`` holds the previous
byte and carries no meaning.

Reset, test and BIST
--------------------

``fr_clk`` stops low while the functional domains are in reset after ``rst_n``,
and during the hold and release steps of a BIST run. From the start of the
select step to the end of the disable step, and in test mode, it carries
``clk`` (25 MHz in shift). While the functional domains are in reset the chip
ignores the receive bus and answers each request with 0x00.

UTOPIA port
===========

The chip is a multi-PHY device on an 8-bit UTOPIA Level 2 bus, with all signals
sampled and driven on the rising edge of ``utp_clk``. Group g answers at PHY
address B + g, where B is the UTOPIA base address in CONTROL, for each group
below ``NUM_GROUPS`` that is enabled. Address 31 is the null address and is not
answered. B + ``NUM_GROUPS`` − 1 must not exceed 30. The same addresses serve
both directions. B and the group enables must change only while the UTOPIA bus
is idle, because the UTOPIA side takes them through a synchronizer.

Receive side
------------

Polling
   At each rising edge the chip samples ``utp_rx_addr``. If the address is
   one of its groups, it drives ``utp_rx_clav`` in the following cycle, high
   when that group has a cell ready. Otherwise it releases ``utp_rx_clav``.
   Polling may go on during a cell transfer, and a group's next cell is
   announced during the transfer of its current one.

Selection
   The ATM layer selects a PHY by presenting its address in the last cycle
   with ``utp_rx_enb_n`` high and then driving ``utp_rx_enb_n`` low. If the
   PHY is one of this chip's groups with a cell ready, the chip drives the
   first header byte with ``utp_rx_soc`` high after the first edge at which
   ``utp_rx_enb_n`` is sampled low. A selection of a group without a ready
   cell starts no transfer.

Transfer
   Each further edge with ``utp_rx_enb_n`` low gives the next byte, until the
   53rd. The cell is sent as H1 to H4, the HEC in place of the UDF byte and
   the 48 payload bytes. After the 53rd byte the chip releases
   ``utp_rx_data`` and ``utp_rx_soc`` whatever ``utp_rx_enb_n`` does, and the
   next cell needs a new selection. Receive transfers cannot pause. If
   ``utp_rx_enb_n`` is sampled high before the 53rd byte, the transfer ends
   and the rest of the cell is dropped.

Transmit side
-------------

Polling
   ``utp_tx_clav`` is driven in the cycle after one of the chip's addresses
   is sampled on ``utp_tx_addr``, high when that group has room for a whole
   cell in the transmit cell buffer. The answer counts every cell that starts
   up to and including the edge that samples the address, so a poll during a
   transfer to the same group asks for room for the next cell. Once a group
   is answered high, its room is kept until it starts its next cell, whatever
   cells of other groups start, end or are cut short in between, and every
   poll of that group until then is answered high. A reset of the UTOPIA
   side releases the kept room together with the selection.

Selection
   The PHY whose address was on ``utp_tx_addr`` in the last cycle with
   ``utp_tx_enb_n`` high is selected when ``utp_tx_enb_n`` is sampled low.

Transfer
   A byte is taken at each edge with ``utp_tx_enb_n`` low while one of the
   chip's groups is selected. ``utp_tx_soc`` marks the first byte. The fifth
   byte is ignored, because the chip computes the HEC. The ATM layer may pause
   by raising ``utp_tx_enb_n`` and resume by lowering it again with the same
   address. A cell is committed at the edge after its 53rd byte, unless that
   edge takes a 54th byte without ``utp_tx_soc``, which drops the cell whole.
   Further bytes without ``utp_tx_soc`` are ignored. A new cell may start with
   ``utp_tx_soc`` in the cycle after the 53rd byte.

Dropped cells
   A partial cell is dropped when a new ``utp_tx_soc`` comes before its 53rd
   byte and when another address is selected before it ends. A cell that
   starts while its group has no room is dropped whole, which never happens
   to a cell sent to a group answered high since its last start. A cell that
   ends before its 53rd byte, by a new ``utp_tx_soc`` or another selection,
   is a short cell and is counted in its group's counter of kind 8. A cell
   with a 54th byte, a cell dropped for lack of room and a cell cut by a reset
   are not counted.

Tri-state rules
---------------

``utp_rx_clav`` and ``utp_tx_clav`` are driven only in the cycle after one of
the chip's addresses is sampled. ``utp_rx_data`` and ``utp_rx_soc`` are driven
only from the start of a receive transfer until the edge after its 53rd byte or
its early end. At all other times, in reset and during BIST, these outputs are
at high impedance. A second PHY device can therefore share the bus at addresses
outside this chip's range. In test mode ``utp_rx_data[7:0]`` carry the scan
outputs and are always driven.

SPI port
========

The SPI port is a slave in mode 0, most significant bit first. ``spi_sck``,
``spi_cs_n`` and ``spi_mosi`` are sampled by ``clk`` through a two-stage
synchronizer, and the frame advances at each detected rising edge of
``spi_sck``.

.. list-table:: SPI frames
   :header-rows: 1
   :widths: 16 16 68

   * - Frame
     - Bits
     - Content
   * - write
     - 56
     - command 0x02, 16-bit word address, 32-bit data
   * - read
     - 64
     - command 0x03, 16-bit word address, turnaround byte, 32-bit data on
       ``spi_miso``

A write takes effect at the detected 56th rising edge. Only data bits 18:0 are
stored, because no writable field lies above them. A read takes its value at
the detected 24th rising edge. The turnaround byte is 0x01 when the data are
ready and 0x00 when they are not, which happens only for a counter read while
the counters are not ready. A not-ready read returns zero data. Bits past the
end of a frame and frames with an unknown command are ignored, and ``spi_miso``
is then 0. ``spi_cs_n`` high ends a frame and clears the bit count. A write cut
short by ``spi_cs_n`` or by a reset changes nothing. ``spi_miso`` is a plain
output, driven 0 while ``spi_cs_n`` is high.

.. list-table:: SPI timing at the pins
   :header-rows: 1
   :widths: 64 36

   * - Parameter
     - Value
   * - ``spi_sck`` period
     - at least 80 ns (12.5 MHz)
   * - ``spi_sck`` high time and low time
     - at least 30 ns each
   * - ``spi_mosi`` setup before the rising edge of ``spi_sck``
     - at least 10 ns
   * - ``spi_mosi`` hold after the rising edge of ``spi_sck``
     - at least 20 ns
   * - ``spi_cs_n`` low before the first rising edge of ``spi_sck``
     - at least 20 ns
   * - ``spi_cs_n`` held low after the last rising edge of ``spi_sck``
     - at least 20 ns
   * - ``spi_cs_n`` high between frames
     - at least 40 ns
   * - ``spi_miso`` change after a rising edge of ``spi_sck``
     - between 20 ns and 55 ns

``spi_miso`` changes after each detected rising edge, so the master samples
each bit at the rising edge that follows the one that produced it. At 12.5 MHz
this leaves the master at least 25 ns of setup.

Register map
============

Registers are 32 bits wide at 16-bit word addresses. Reads of unmapped
addresses return 0, and writes to read-only or unmapped addresses are ignored.
Fields not listed read 0.

.. list-table:: Registers
   :header-rows: 1
   :widths: 16 18 10 16 40

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x0000
     - CHIP_ID
     - RO
     - 0x1A1A0001
     - chip identification
   * - 0x0001
     - CONTROL
     - RW
     - 0x00000000
     - UTOPIA interface reset, UTOPIA base address
   * - 0x0002
     - STATUS
     - RO
     - see below
     - counters ready, BIST done and fail bits
   * - 0x0003
     - WATCHDOG
     - RW
     - 0x00001000
     - merge watchdog in ``clk`` cycles
   * - 0x0004
     - MAX_DELAY
     - RW
     - 0x00000078
     - LODS threshold in cells
   * - 0x0010 + g
     - GROUP_CFG
     - RW
     - 0x00010000
     - configuration of group g
   * - 0x0020 + L
     - LINK_CFG
     - RW
     - 0x00000000
     - configuration of link L
   * - 0x0030 + L
     - LINK_STATUS
     - RO
     - 0x00000000
     - state of link L
   * - 0x0040 + g
     - GROUP_STATUS
     - RO
     - 0x0000000F
     - state of group g
   * - 0x0100 + n
     - counter n
     - RO
     - 0x00000000
     - event counter n (see `Counter map`_)

Group registers exist for g from 0 to ``NUM_GROUPS`` − 1 and link registers for
L from 0 to 7. For a group that is not built, GROUP_CFG reads 0 and ignores
writes, and GROUP_STATUS reads 0x0000000F.

.. list-table:: CONTROL
   :header-rows: 1
   :widths: 14 12 74

   * - Bits
     - Access
     - Field
   * - 0
     - RW
     - UTOPIA interface reset. Writing 1 starts a pulse of 32 ``clk``
       cycles. Reads 1 while the pulse runs.
   * - 12:8
     - RW
     - UTOPIA base address B

.. list-table:: STATUS
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 0
     - counters ready, 0 during the clear sweep after each reset release
   * - 1
     - BIST done, kept until the next BIST run or ``rst_n``
   * - 27:16
     - BIST fail bits, bit 16 + i holding fail bit i (see `Memory BIST`_)

.. list-table:: WATCHDOG and MAX_DELAY
   :header-rows: 1
   :widths: 24 14 62

   * - Register
     - Bits
     - Field
   * - WATCHDOG
     - 15:0
     - cycles a merge cursor waits on one link without progress before it
       skips the link, 0 turns the watchdog off
   * - MAX_DELAY
     - 7:0
     - largest distance in cells between the links of a group's aligned set,
       no more than the largest tolerated differential delay. A link outside
       the set has LODS. From release 1.1 a link leaves the set after two
       rounds outside it and rejoins only within MAX_DELAY − 2 cells.

.. list-table:: GROUP_CFG
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Reset
     - Field
   * - 0
     - 0
     - group enable
   * - 15:8
     - 0x00
     - IMA ID sent in the ICP cells and expected from the far end
   * - 18:16
     - 1
     - minimum number of links with Tx and Rx active for operational, 0
       counts as 1

.. list-table:: LINK_CFG
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Reset
     - Field
   * - 0
     - 0
     - link enable
   * - 6:4
     - 0
     - group number, a value of ``NUM_GROUPS`` or more puts the link in no
       group

.. list-table:: LINK_STATUS
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 2:0
     - Tx state in the IMA 1.1 coding of the ICP cell: 0 not in group, 1
       unusable, 6 usable, 7 active
   * - 5:3
     - Rx state, coded as the Tx state
   * - 7:6
     - Rx defect: 0 none, 1 physical, 2 LIF, 3 LODS
   * - 8
     - cell delineation in SYNC. From release 1.1 it reads 0 from the write
       that clears the link enable until the link is delineated again.
   * - 9
     - IMA frame synchronization in SYNC. From release 1.1 it reads 0 from
       the write that clears the link enable until the link is synchronized
       again.
   * - 10
     - framer alarm
   * - 11
     - LODS from the alignment (the link is outside its group's aligned set)
   * - 31:24
     - differential delay, the distance in cells between the link's position
       and the slowest link of its group's aligned set in either direction,
       255 meaning 255 or more. It reads 0 for a link that is not a member
       or has no valid position, and while the group has no candidate link.

.. list-table:: GROUP_STATUS
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 3:0
     - group state in the IMA 1.1 coding of the ICP cell: 0 start-up, 1
       start-up-ack, 7 insufficient-links, 9 operational, and 15 (not sent
       in ICP cells) while the group is not configured
   * - 4
     - operational
   * - 15:8
     - SCCI of the group's last ICP cell, updated when the cell takes its
       contents at its first byte

Counter map
===========

The counter bank holds 256 counters of 32 bits, which wrap. Counter n is read
at address 0x0100 + n. Link L's counter of kind k is n = 16 L + k, and group
g's counter of kind k is n = 128 + 16 g + k. Link counters of kinds 8 to 15,
group counters of kinds 9 to 15 and the counters of groups that are not built
stay at zero.

.. list-table:: Link counters
   :header-rows: 1
   :widths: 8 92

   * - k
     - Event
   * - 0
     - cell received with a correct HEC while delineated, from the cell whose
       correct HEC completes delineation, idle cells included
   * - 1
     - header error while delineated
   * - 2
     - loss of cell delineation after seven incorrect HECs (an alarm is not
       counted)
   * - 3
     - ICP cell accepted
   * - 4
     - ICP cell with a CRC-10 error
   * - 5
     - IMA frame synchronization left from SYNC (LIF), also through an
       abandoned cell
   * - 6
     - stuff cell received
   * - 7
     - cell sent on the link, of any type

.. list-table:: Group counters
   :header-rows: 1
   :widths: 8 92

   * - k
     - Event
   * - 0
     - user cell forwarded into the receive cell buffer
   * - 1
     - cell taken from the receive cell buffer by the UTOPIA receive side,
       including a transfer ended early
   * - 2
     - cell moved from the transmit cell buffer into the transmit queue
   * - 3
     - user cell assigned to a link
   * - 4
     - filler cell assigned to a link
   * - 5
     - user cell dropped because the group's receive share was full
   * - 6
     - partly forwarded cell discarded (abort, watchdog or group disable)
   * - 7
     - position of a usable link skipped because its cell is missing, lost
       or abandoned, or by the watchdog
   * - 8
     - short cell dropped by the UTOPIA transmit side

Each event bit has a pending count of four bits, except the short-cell event
of kind 8, whose count has nine bits. The counter engine visits the 64 + 9 ×
``NUM_GROUPS`` event bits in turn (82 with two groups) and adds a pending count
with one read-modify-write of four cycles. A count is lost only when one event
bit collects more events before its turn than its pending count holds. The
longest wait is four cycles for each event bit, 328 cycles with two groups and
544 with eight, plus the register reads served in between, and after a reset
the 256-cycle clear sweep comes first. Per-cell events, which come at most once
per 106 cycles, are therefore not lost. Short cells can come as often as once
per ``utp_clk`` cycle, and the sweep, a full visit with eight groups and two
register reads take 816 ``clk`` cycles, in which at most 408 short cells
arrive, so none is lost. The nine-bit count is from release 1.1. Release 1.0
had four bits there too and undercounted a group that sent more than 15 short
cells between two visits of its counter of kind 8.

JTAG
====

The TAP follows IEEE Std 1149.1 with a 4-bit instruction register, which
captures 0001. ``tdo`` changes on the falling edge of ``tck`` and is driven
only in Shift-IR and Shift-DR. The instruction is updated on the falling edge
of ``tck`` in Update-IR.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 16 22 22 40

   * - Code
     - Instruction
     - Data register
     - Use
   * - 0000
     - EXTEST
     - boundary scan, 76 bits
     - drives the output pads from the update stage
   * - 0001
     - IDCODE
     - identification, 32 bits
     - reset instruction
   * - 0010
     - SAMPLE/PRELOAD
     - boundary scan, 76 bits
     - captures the pins, loads the update stage
   * - 1000
     - MBIST
     - BIST status, 13 bits
     - runs the memory BIST and reads its result
   * - any other
     - BYPASS
     - bypass, 1 bit
     - captures 0

The IDCODE is 0x1A1A8001 (version 0x1, part number 0xA1A8, manufacturer field
0x000, bit 0 set).

Memory BIST
-----------

Loading MBIST starts the test, which is described in the specification. The
functional domains are held in reset for as long as MBIST stays loaded, and the
test ends when another instruction is loaded or the TAP is reset. The status
register captures {done, fail[11:0]} through a two-stage synchronizer and
shifts out fail[0] first and done last. Done is set at the end of the drain
step of the BIST sequence. The same bits are readable in STATUS once the test
has ended.

A fail bit reads 0 only if every collar of the macro completed its pass of the
March test in this run and saw no miscompare, so a macro whose port clock did
not run for the whole test reads as failed. For the two-port cell buffers (bits
8 and 10) this includes port B when ``utp_clk`` could not be switched to
``clk`` during the test. The fail bits are valid only while done is set.

.. list-table:: BIST fail bits
   :header-rows: 1
   :widths: 16 84

   * - Bit
     - Macro
   * - 0 to 7
     - ``u_delay_buffer[0..7]``
   * - 8
     - ``u_tx_cell_buffer``
   * - 9
     - ``u_tx_queue``
   * - 10
     - ``u_rx_cell_buffer``
   * - 11
     - ``u_counter_bank``

Boundary-scan register
----------------------

The register has 76 cells, 65 for the functional signal pads and 11 control
cells for the tri-state outputs. Position 0 is next to ``tdo``, and data shift
from ``tdi`` through position 75 down to position 0. All cells capture on the
rising edge of ``tck`` in Capture-DR and shift on the rising edge in Shift-DR.
Input cells capture the pad value, and output and control cells capture the
core's value. Input, output and control cells load their update stage on the
falling edge of ``tck`` in Update-DR. Under EXTEST each output pad is driven
from its update stage and the core sees the update stage of each input cell in
place of the pad, so no board value reaches the core. The two clock inputs have
observe-only cells, which have no update stage and never interrupt the clock. A
control cell value of 1 enables its output. ``trst_n`` clears the update
stages, so EXTEST without a preload drives 0 on the outputs, releases the
tri-state outputs and holds the core in reset through the ``rst_n`` cell.
``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode`` and ``scan_en``
have no cell.

.. list-table:: Cell order
   :header-rows: 1
   :widths: 20 44 36

   * - Position
     - Signal
     - Cell
   * - 0 to 7
     - ``fr_rx_data[7]`` to ``fr_rx_data[0]``
     - input
   * - 8 to 10
     - ``fr_rx_link[2]`` to ``fr_rx_link[0]``
     - input
   * - 11
     - ``fr_rx_valid``
     - input
   * - 12
     - ``fr_rx_alarm``
     - input
   * - 13
     - ``fr_clk``
     - output
   * - 14
     - ``fr_tx_req``
     - input
   * - 15 to 17
     - ``fr_tx_link[2]`` to ``fr_tx_link[0]``
     - input
   * - 18 to 25
     - ``fr_tx_data[7]`` to ``fr_tx_data[0]``
     - output
   * - 26
     - ``spi_sck``
     - input
   * - 27
     - ``spi_cs_n``
     - input
   * - 28
     - ``spi_mosi``
     - input
   * - 29
     - ``spi_miso``
     - output
   * - 30
     - ``utp_tx_clav`` enable
     - control
   * - 31
     - ``utp_tx_clav``
     - output
   * - 32 to 36
     - ``utp_tx_addr[0]`` to ``utp_tx_addr[4]``
     - input
   * - 37
     - ``utp_tx_enb_n``
     - input
   * - 38
     - ``utp_tx_soc``
     - input
   * - 39 to 46
     - ``utp_tx_data[0]`` to ``utp_tx_data[7]``
     - input
   * - 47
     - ``utp_clk``
     - observe only
   * - 48 to 52
     - ``utp_rx_addr[0]`` to ``utp_rx_addr[4]``
     - input
   * - 53
     - ``utp_rx_enb_n``
     - input
   * - 54
     - ``utp_rx_clav`` enable
     - control
   * - 55
     - ``utp_rx_clav``
     - output
   * - 56
     - ``utp_rx_soc`` enable
     - control
   * - 57
     - ``utp_rx_soc``
     - output
   * - 58 + 2k (k = 0 to 7)
     - ``utp_rx_data[k]`` enable
     - control
   * - 59 + 2k (k = 0 to 7)
     - ``utp_rx_data[k]``
     - output
   * - 74
     - ``rst_n``
     - input
   * - 75
     - ``clk``
     - observe only

Where requests meet
===================

.. list-table:: Concurrent requests
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - counter bank
     - SPI counter read and event increment
     - A waiting read goes ahead of any increment not yet started. An
       increment already started finishes its write first (at most 4
       cycles). The read includes each event whose read-modify-write started
       before it, and later events are added afterwards.
   * - counter bank
     - SPI counter read during the clear sweep
     - No read is started. The turnaround byte is 0x00 and the data are 0.
   * - counter bank
     - events during the clear sweep or while an event bit waits
     - Held in the pending counts and added later. Events while the
       functional reset is asserted are not counted.
   * - configuration registers
     - SPI write and the state machines that use the register
     - The register loads at the ``clk`` edge that detects the 56th rising
       edge, and all users see the new value from the next cycle. No user
       sees a partial write.
   * - status registers
     - SPI read and a state change
     - The read returns the value at the edge that detects the 24th rising
       edge. A later change shows in the next read.
   * - CONTROL bit 0
     - a write of 1 during the reset pulse
     - The pulse starts again for 32 cycles.
   * - far-end view and link states
     - ICP cell and a state update
     - The far-end view loads at the edge that ends the ICP report, and the
       link states follow at the next edge. An ICP cell takes them at its
       first byte.
   * - one delay buffer
     - receive-engine write and merge read
     - The write goes first and the read waits one cycle. A read of a slot
       that the link has started to overwrite is not issued, because the
       cursor skips a cell 146 or more positions old.
   * - delay-buffer read port
     - reads of several groups
     - Round robin over the groups with a readable word, one grant at most
       once in two cycles. The order between groups is free.
   * - receive cell buffer
     - merge write and UTOPIA read
     - They do not meet on one address. A cell is shown to the UTOPIA side
       only after its last half is written, and a slot is written again only
       after the UTOPIA side has released it.
   * - receive cell buffer slots
     - user cells of several groups, and a cell of a group without space
     - A group below its reservation is given a slot while two are free. A
       cell of a group without space is dropped whole and counted, and the
       merge goes on in step. The order between groups is free.
   * - transmit cell buffer
     - UTOPIA write and mover read
     - They do not meet on one address, for the same reason as on receive.
   * - transmit queue macro
     - transmit-engine read and mover write
     - The read goes first and the write waits.
   * - transmit queue slots
     - cells of several groups
     - The mover serves the admitted groups round robin. A group below its
       reservation is always admitted while a slot is free. The order between
       groups is free.
   * - UTOPIA receive
     - polls of several groups
     - Each polled address is answered in the next cycle for that group.
       The order of polls and selections is free, and a selection takes the
       next cell of that group only.
   * - UTOPIA transmit
     - polls and transfers of several groups
     - ``utp_tx_clav`` for the group of the transfer counts the cell in
       progress. A transfer never takes the room kept for another group by a
       high answer.
   * - UTOPIA side
     - interface reset during a transfer
     - The transfer stops, the partial cell is dropped and the outputs are
       released at once.
   * - whole chip
     - MBIST loaded during traffic
     - Traffic stops at once, cells in the chip are lost, and the
       configuration returns to its reset values after the test.

Derivative ima_chip_long_delay
==============================

The derivative ``ima_chip_long_delay`` has the pins, registers and behaviour
described above, with 292 delay-buffer slots a link. The registers below
differ, and the specification's chapter on the derivative derives their
values.

.. list-table:: Registers of the derivative that differ
   :header-rows: 1
   :widths: 20 14 16 50

   * - Register
     - Bits
     - Reset
     - Field
   * - CHIP_ID
     - 31:0
     - 0x1A1A0002
     - chip identification, 0x1A1A0001 in ``ima_chip``
   * - MAX_DELAY
     - 8:0
     - 272
     - largest distance in cells between the links of a group's aligned
       set. A write above 288 stores 288, and bits 31:9 read 0.
   * - LINK_STATUS
     - 20:12
     - 0
     - differential delay as in bits 31:24, in 9 bits, 511 meaning 511 or
       more. Bits 23:21 read 0.

The IDCODE is 0x1A1A9001 (part number 0xA1A9), and the derivative's BSDL
file is ``doc/ima_chip_long_delay.bsdl``. The memory BIST covers addresses 0
to 2,047 of each delay buffer, with the fail bits mapped as above.
