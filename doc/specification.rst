=========================
Ajaccio-IMA specification
=========================

Design
======

Ajaccio-IMA is an eight-link ATM inverse multiplexer for an access
concentrator. Cells from an 8-bit UTOPIA Level 2 port are striped over the
links of an IMA group, carried over E1 lines by an external framer, and merged
back into one cell stream at the far end. The chip is one flat level,
``ima_chip``, in IHP SG13G2 with a 92-pad ring and its bond pads, seal ring
and fill. The core clock is 100 MHz.

The protocol follows the ATM Forum's Inverse Multiplexing for ATM (IMA)
Specification, Version 1.1, with a frame length M of 128 cells. Cell
delineation, HEC and payload scrambling follow ITU-T Recommendation I.432.1.
The UTOPIA port follows the ATM Forum's UTOPIA Level 2 specification in 8-bit
mode, with the chip as a multi-PHY device in which each IMA group is one PHY
address.

The parameter ``NUM_GROUPS`` sets the number of IMA groups. It can be set from
2 to 8, and the delivered build uses 2, which keeps the cell count nearest the
planned size. Per-group state is replicated, while the per-link logic is built
for eight links whatever the number of groups. Throughput does not depend on
``NUM_GROUPS``.

Data flow
---------

On receive, the framer presents one byte per ``fr_clk`` cycle, tagged with its
link number. One receive engine, shared by the eight links through per-link
context registers, finds the cells by their HEC, descrambles the payload,
checks and captures the ICP cells and tracks the IMA frame of each link. It
assembles each cell into seven 64-bit words and writes them into the link's
delay buffer, tagged with the cell's position in the IMA frame sequence. For
each group, a merge cursor reads the group's links in LID order at aligned
positions, drops ICP and filler cells and passes user cells cut-through into
the receive cell buffer, from which the UTOPIA receive side sends them to the
ATM layer.

On transmit, the UTOPIA transmit side writes cells into the transmit cell
buffer. A mover copies each complete cell into the transmit queue, which is
shared by the groups under a reservation rule. The scheduler assigns the
positions of each IMA frame to the group's links in LID order, with an ICP cell
at each link's offset, user cells to the links in the frame's active set and
filler cells where no user cell is ready. One transmit engine, shared by the
links, answers each byte request of the framer at a fixed latency, adding the
HEC and scrambling the payload.

The link and group state machine handles the addition, removal and failure of
links. Configuration, status and event counters are read and written through an
SPI register port. The register map, the ports and their timing are given in
the Ajaccio-IMA interface manual.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 48 14 16

   * - Unit
     - Function
     - Clock
     - Replication
   * - ``ima_framer_if``
     - framer-bus I/O registers, ``fr_clk`` divider
     - ``fr_clk_int``, ``clk``
     - once
   * - ``ima_rx_link``
     - HEC delineation, descrambling, ICP capture and CRC-10 check, IMA
       frame synchronization, word assembly, delay-buffer writes
     - ``clk``
     - one engine, context per link
   * - ``ima_delay_buffer``
     - eight 1024x64 delay buffers, their write and read registers and the
       eight-way bank select
     - ``clk``
     - once
   * - ``ima_align``
     - differential-delay measurement and LODS detection
     - ``clk``
     - per group
   * - ``ima_merge``
     - merge cursors, shared read port and receive cell buffer writes
     - ``clk``
     - cursor per group
   * - ``ima_rx_queue``
     - receive cell buffer and its per-group queues
     - ``clk``, ``utp_clk``
     - queue per group
   * - ``ima_utopia_rx``, ``ima_utopia_tx``
     - UTOPIA Level 2 PHY side with multi-PHY polling
     - ``utp_clk``
     - address per group
   * - ``ima_tx_queue``
     - transmit cell buffer, mover and transmit queue
     - ``utp_clk``, ``clk``
     - queue per group
   * - ``ima_tx_sched``
     - position assignment, ICP and filler insertion, stuff decision
     - ``clk``
     - position per group
   * - ``ima_tx_link``
     - byte engine for framer requests, HEC, scrambling, OAM cell payloads
     - ``clk``
     - one engine, context per link
   * - ``ima_link_ctrl``
     - link and group state machine
     - ``clk``
     - state per link and per group
   * - ``ima_spi``
     - SPI register port, configuration and status registers
     - ``clk``
     - once
   * - ``ima_counters``
     - event collection into the 256x32 counter bank
     - ``clk``
     - once
   * - ``ima_mbist``
     - memory BIST controller, with one collar in each memory wrapper
     - ``clk``
     - once
   * - ``ima_tap``, ``ima_bsr``
     - IEEE 1149.1 TAP and boundary-scan register
     - ``tck``
     - once

Memories, clock gates, clock multiplexers and synchronizers stand behind
wrappers (``ima_sram_*``, ``ima_clock_gate``, ``ima_clock_mux``, ``ima_sync``
and ``ima_reset_sync``). Clock gates use ``sg13g2_slgcp_1``, whose test enable
is driven by ``scan_en``.

Clocking
========

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 30 14 42

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk``
     - pad ``clk``
     - 10 ns
     - core, SPI oversampling, memory BIST
   * - ``fr_clk_int``
     - ``clk`` divided by 2 in ``ima_framer_if``
     - 20 ns
     - framer-side input and output registers
   * - ``fr_clk``
     - ``fr_clk_int`` on the output port ``fr_clk``
     - 20 ns
     - clock forwarded to the framer
   * - ``utp_clk``
     - pad ``utp_clk``, asynchronous to ``clk``
     - 20 ns
     - UTOPIA interface and the UTOPIA ports of both cell buffers
   * - ``tck``
     - pad ``tck``, asynchronous to ``clk``
     - 100 ns
     - TAP and boundary-scan register

The divider is a register in the ``clk`` domain. Its output passes a clock
multiplexer wrapper and becomes ``fr_clk_int``, which is defined as a generated
clock at the multiplexer output. ``fr_clk`` is a generated clock on the output
port with ``fr_clk_int`` as master, and the framer bus is timed against it at
the pin. Transfers between ``clk`` and ``fr_clk_int`` are synchronous and
timed. The core takes a copy of the framer-side input registers in the ``clk``
cycle that follows each ``fr_clk_int`` rising edge, so each framer byte is seen
once.

Transfers between ``clk``, ``utp_clk`` and ``tck`` cross through synchronizer
wrappers. The cell buffers pass Gray-coded cell counts, one per group and
direction, through two-stage synchronizers. Levels and handshakes (the BIST
start and status, the UTOPIA configuration) pass through two-stage
synchronizers. The SPI port has no clock of its own, because ``spi_sck``,
``spi_cs_n`` and ``spi_mosi`` are oversampled by ``clk`` through a two-stage
synchronizer.

Test and BIST clock switching
-----------------------------

Two static multiplexers (``sg13g2_mux2_2`` behind ``ima_clock_mux``) replace
``fr_clk_int`` and ``utp_clk`` by ``clk`` when ``test_mode`` is 1 or when the
BIST controller asserts its clock select. The select only changes while the
domains behind it are held in reset, which keeps glitches away from running
registers. In shift mode all functional registers are therefore clocked by
``clk``, and during BIST both ports of each macro run on ``clk``. Each macro's
functional and BIST clock pins are tied to one net, because the macros' Liberty
views time the read data only from the functional clock pin. Note that the
framer sees ``clk`` on ``fr_clk`` in test mode and during BIST, because
``fr_clk`` follows ``fr_clk_int``. The TAP and the boundary-scan register stay
on ``tck`` and are not on the internal scan chains, because they are tested
through the TAP itself.

Resets
======

Each reset is active low, asserted asynchronously and released synchronously
through a two-stage reset synchronizer in the domain that it releases. In test
mode the synchronizers are bypassed by a kept multiplexer, and the
register-driven reset sources (the BIST hold and the UTOPIA interface reset)
are masked because those registers toggle during shift.

.. list-table:: Resets
   :header-rows: 1
   :widths: 20 20 30 30

   * - Reset
     - Source
     - Domains
     - Minimum length
   * - ``rst_n``
     - pad
     - ``clk`` and ``utp_clk`` functional, ``fr_clk_int``, BIST controller
       and collars
     - 40 ns, with ``clk`` running
   * - ``trst_n``
     - pad
     - TAP, boundary-scan update stage, BIST status synchronizer
     - 100 ns
   * - UTOPIA interface reset
     - CONTROL bit 0
     - ``clk`` side of both cell buffers, the transmit mover, ``utp_clk``
       functional
     - fixed pulse of 32 ``clk`` cycles
   * - BIST hold
     - MBIST instruction
     - ``clk`` and ``utp_clk`` functional, ``fr_clk_int``
     - set by the BIST sequence

``rst_n`` resets the whole functional chip and the BIST controller. The
framer-side registers are reset through a synchronizer of their own on
``fr_clk_int``. Because the divider is itself in reset, ``fr_clk`` stops low
while ``rst_n`` is low. The transmit-queue slot table and memory enables have
no reset pin and are cleared on ``clk`` edges while the functional reset is
asserted. The release of the synchronizers gives them two such edges even after
the shortest pulse. The minimum length of ``rst_n`` is therefore not set by a
pipeline but by the slowest clock it resets. Two ``utp_clk`` cycles (40 ns)
make sure that each domain has a clock edge inside the pulse whatever the phase
of the clocks.

The BIST collars' local bus copies are reset by ``rst_n`` alone, so every
collar holds its macro's BIST pins inactive from the start of ``rst_n``
whether or not its clock runs, and neither the BIST hold nor the UTOPIA
interface reset reaches them. The collars on ``clk`` are released with the
BIST controller. The port B collars of the two cell buffers are released by a
synchronizer of their own on ``utp_clk``, so a collar whose clock starts after
``rst_n`` stays in reset until two ``utp_clk`` edges have passed. During BIST
that synchronizer runs on ``clk`` through the ``utp_clk`` multiplexer.

``trst_n`` resets the TAP controller to Test-Logic-Reset with IDCODE as the
instruction, clears the boundary-scan update stage (so the pads are driven from
the core) and clears the synchronizer that carries the BIST status to ``tck``.
It reaches no functional register. Its minimum length is one ``tck`` cycle.
Five ``tck`` cycles with ``tms`` high reset the controller as well.

The UTOPIA interface reset recovers from a fault on the UTOPIA bus without
disturbing the links. Writing 1 to CONTROL bit 0 starts a pulse of 32 ``clk``
cycles, and a further write during the pulse starts the 32 cycles again. The
pulse holds the ``utp_clk`` domain, the ``clk`` side of both cell buffers and
the mover in reset. Both pointer sets of each cell buffer and their
synchronizers are cleared on both sides at once. A cell partly received from
the ATM layer or partly sent to it is dropped, and so is a cell that the merge
was writing into the receive cell buffer. No cell is therefore sent twice or
stale. Cells already in the transmit queue are kept and sent on the links.
The counter events of the cell buffers (cells moved into the transmit queue,
cells taken by the ATM layer and short cells) are registered under the
functional reset. Cells taken and short cells cross from ``utp_clk`` as
toggles, which the functional reset clears on both sides at once and the pulse
leaves alone, so an event that is still crossing when the pulse starts is
counted as well.
While the pulse lasts, the merge finds no space in the receive cell buffer and
drops whole user cells, which are counted as full drops.

Both sides of the interface reset are asserted together and clear without a
clock edge. The shortest pulse that serves is therefore set by the slowest
clock, because a ``utp_clk`` edge must fall inside the pulse for the ATM layer
to see the outputs released. Two ``utp_clk`` cycles (40 ns) are enough, and the
32-cycle pulse (16 ``utp_clk`` cycles) is well above that. After the pulse the
``utp_clk`` side is released two ``utp_clk`` cycles later and the ``clk`` side
two ``clk`` cycles later. Either order is safe, because each side starts from
cleared pointers.

The chip forgets the selection and the room kept by earlier answers of
``utp_tx_clav``. After the interface reset the ATM layer polls and selects the
PHY again before it sends. Bytes sent under an earlier selection are ignored.
The first poll that the port answers is the one whose address is sampled at
the fifth ``utp_clk`` rising edge after the pulse ends. The reset
synchronizer releases the ``utp_clk`` domain at the second edge, and the UTOPIA
base address and group enables then take two edges through their own
synchronizer, which the pulse also clears. The end of the pulse is asynchronous
to ``utp_clk``, so the first edge can miss it, and the first answered poll is
then sampled at the sixth edge.

The BIST hold is asserted by the BIST controller when the MBIST instruction is
loaded, and lasts until the exit sequence has restored the functional clocks
(see `Memory BIST`_). It resets the same functional domains as ``rst_n`` but
not the BIST controller.

A reset of one domain alone leaves the others running. While a domain is in
reset, its ports accept no transfer. The UTOPIA outputs are released to high
impedance, ``utp_rx_clav`` and ``utp_tx_clav`` included. The framer-side output
register answers each request with 0x00 and the far end sees no cell. The SPI
port answers reads with a not-ready turnaround byte and ignores writes. The
SRAM enables are low.

.. list-table:: After a reset ends
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Time from the rising edge of ``rst_n`` (or the end of the BIST hold)
   * - ``clk`` functional domain released
     - second ``clk`` rising edge
   * - ``fr_clk`` starts
     - first ``clk`` cycle after the release
   * - framer bus accepts bytes and requests
     - third rising edge of ``fr_clk``
   * - ``utp_clk`` domain released
     - second ``utp_clk`` rising edge
   * - SPI port accepts a frame
     - first rising edge of ``spi_sck`` at least 50 ns after the release
   * - counters ready (STATUS bit 0)
     - 256 ``clk`` cycles after the release, at the end of the clear sweep

After ``rst_n`` and after BIST the configuration registers return to their
reset values. Configuration must therefore be written again after a BIST run.

Counter clear sweep
-------------------

The counter bank is an SRAM that powers up with random content. After each
release of the functional reset, and so after each BIST run, a sweep writes
zero into all 256 counters, one per cycle. While the sweep runs, events are
held in their pending counts and added afterwards, and a counter read through
SPI is not started and answers with a not-ready turnaround byte.

Modes
=====

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 26 22 40

   * - Mode
     - Set by
     - Clocks
     - Timed
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - all clocks at the periods above
     - traffic, SPI, TAP in BYPASS or IDCODE
   * - ``shift``
     - ``test_mode`` = 1
     - ``clk`` at 25 MHz (40 ns), ``tck``
     - scan shift and capture, with ``scan_en`` left free
   * - ``bist``
     - TAP instruction MBIST
     - ``clk`` at 100 MHz, ``tck``
     - all 12 macros under test at once, with the functional domains in
       reset and on ``clk``
   * - ``bscan``
     - TAP instructions EXTEST and SAMPLE/PRELOAD
     - ``tck``, ``clk``
     - all functional pads driven or captured by the boundary-scan register

In ``shift`` mode the eight scan chains enter on ``utp_tx_data[7:0]`` and leave
on ``utp_rx_data[7:0]``, whose output enables are forced on. All functional
registers are on the chains, which are of about equal length. The scan inputs
and outputs pass through kept buffers (``u_scan_in_*`` and ``u_scan_out_*``),
to which the layout flow connects the chain ends.

Cell format
===========

A cell is 53 bytes. Inside the core it moves as seven 64-bit words, one per
cycle. Byte 0 of each word is bits [63:56].

.. list-table:: Word 0
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [63:32]
     - header bytes H1 to H4
   * - [31:24]
     - HEC
   * - [23:21]
     - cell type
   * - [20:19]
     - zero
   * - [18:16]
     - link number
   * - [15]
     - position valid
   * - [14:0]
     - position

Words 1 to 6 hold payload bytes 0 to 47. Bits [23:16] form the descriptor byte
D0. The cell types are ``CT_NONE`` (0), ``CT_USER`` (1), ``CT_FILLER`` (2),
``CT_ICP`` (3), ``CT_STUFF`` (4) and ``CT_IDLE`` (5).

The position is IFSN × 128 + the cell's place in its IMA frame (0 to 127),
modulo 32,768. It is valid from the cell after the link's first accepted ICP
cell (see `IMA frame synchronization`_). A cell written while the position is
not valid carries position valid = 0.

In the 32-bit cell buffers a cell takes 14 words. Word 2k holds bits [63:32]
and word 2k+1 bits [31:0] of 64-bit word k. On transmit the UTOPIA side writes
zero into word 1 in place of the fifth byte, because the transmit engine
computes the HEC. On receive the UTOPIA side sends the four header bytes, the
HEC as the fifth byte and the 48 payload bytes. The descriptor and position do
not leave the chip.

Line format
===========

Each link carries a continuous stream of 53-byte cells.

HEC and scrambling
------------------

The HEC is the CRC-8 of H1 to H4 with generator x^8 + x^2 + x + 1, XORed with
0x55. The 48 payload bytes are scrambled by the self-synchronizing x^43 + 1
scrambler, most significant bit first, with its state advancing over payload
bytes only. The header and HEC are not scrambled. Each link has its own
scrambler state in each direction.

Cell delineation
----------------

Each link starts in HUNT and searches bytewise for a correct HEC. A correct HEC
moves it to PRESYNC. Six consecutive correct HECs in PRESYNC move it to SYNC,
and one incorrect HEC returns it to HUNT. In SYNC, seven consecutive incorrect
HECs return it to HUNT (loss of cell delineation). No single-bit header
correction is made. A cell with an incorrect HEC in SYNC is abandoned (see
`Link failure, abort and watchdog`_). Idle and unassigned cells (a header whose
first 31 bits are zero) count for delineation but are not written into the
delay buffer. A link that is not enabled, or whose framer alarm is set, is held
in HUNT. The OAM label and the LID of a received ICP or filler cell are not
checked.

A link's receive state changes only with a byte of that link, so a link whose
enable is cleared keeps its state until its next byte arrives. From release
1.1 the link reads as HUNT at once, in both cell delineation and IMA frame
synchronization, and its next byte takes it to HUNT even if the link has been
enabled again meanwhile. Release 1.0 kept both states until that byte.

IMA OAM cells
-------------

ICP and filler cells have the header 00 00 00 0B. The ITU idle cell has the
header 00 00 00 01 and the payload 0x6A. A link that belongs to no enabled
group sends idle cells, and a link whose next cell is not ready in time sends
an idle cell in its place, which takes no position. When a group is disabled,
each of its enabled links finishes the cell in transmission, with its stuff
cell if it is the ICP cell of a stuff event, and the next cell already handed
to the transmit engine, and sends idle cells from then on. Every assigned
position keeps the group it was assigned in. The positions of the disabled
group still assigned to any link are dropped, and the user cells among them are
discarded. An ICP cell carries the IMA ID, SCCI, group state and link
information of the group whose position it is, whatever group the link's
LINK_CFG names when the cell starts, and it goes as an idle cell if that group
is not configured by then, because that state is never sent.

.. list-table:: ICP cell payload
   :header-rows: 1
   :widths: 16 84

   * - Payload byte
     - Content
   * - 0
     - OAM label 0x03
   * - 1
     - cell ID and LID: bit 7 = 1, bits 4:0 = LID
   * - 2
     - IFSN
   * - 3
     - ICP cell offset (0 to 127)
   * - 4
     - link stuff indication LSI in bits 2:0 (7 no stuff coming, 4 to 1 a
       stuff event after that many ICP cells, 0 part of a stuff event)
   * - 5
     - status and control change indication SCCI
   * - 6
     - IMA ID
   * - 7
     - group state in bits 7:4, group symmetry mode 0 (symmetrical) in bits
       3:2, frame length code 2 (M = 128) in bits 1:0
   * - 8 to 11
     - transmit timing information, transmit test control, transmit test
       pattern and receive test pattern, all 0x00
   * - 12 + L
     - link information for LID L (0 to 7): Tx state in bits 7:5, Rx state
       in bits 4:2, Rx defect in bits 1:0
   * - 20 to 43
     - 0x00 (LIDs 8 to 31 are not in the group)
   * - 44
     - unused, 0x6A
   * - 45
     - end-to-end channel, 0x00
   * - 46, 47
     - six zero bits followed by the CRC-10

The CRC-10 has the generator x^10 + x^9 + x^5 + x^4 + x + 1 and covers payload
bytes 0 to 45 and the six zero bits. A filler cell carries the OAM label, bit 7
of byte 1 cleared with the LID in bits 4:0, 0x6A in bytes 2 to 45 and the
CRC-10 in the same place.

The LID of a link is its link number, and the ICP cell offset of link L is 16 ×
L. The chip sends and expects the following state codes.

.. list-table:: State codes
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Codes
   * - link Tx and Rx state
     - 0 not in group, 1 to 5 unusable, 6 usable, 7 active
   * - Rx defect
     - 0 none, 1 physical (framer alarm or no delineation), 2 loss of IMA
       frame (LIF), 3 loss of delay synchronization (LODS)
   * - group state
     - 0 start-up, 1 start-up-ack, 2 to 6 config-aborted, 7
       insufficient-links, 8 blocked, 9 operational

These are the codes of IMA 1.1. The chip sends 1 (no reason given) for an
unusable link and never sends config-aborted or blocked. A received state of 1
to 5 counts as unusable and 2 to 6 as config-aborted. Not configured is not
sent in ICP cells and reads 15 in GROUP_STATUS.

IMA frame synchronization
-------------------------

An ICP cell is accepted when its CRC-10 is good and it is not a stuff cell. A
link whose IMA frame state is HUNT learns its position from the first accepted
ICP cell and moves to PRESYNC. Positions are valid from the next cell on. A
second accepted ICP cell at the predicted position moves the link to SYNC. In
SYNC, two consecutive accepted ICP cells that disagree with the predicted
position return the link to HUNT, which is a loss of IMA frame (LIF). An
abandoned cell (alarm, loss of delineation or an incorrect HEC in SYNC) also
returns the IMA frame state to HUNT and clears the position valid bit until the
next accepted ICP cell.

Stuff events
------------

A stuff event is two consecutive ICP cells with LSI = 0 at the same position
(same IFSN and offset). The second is the stuff cell and takes no position.

On receive, an OAM cell is held as a stuff candidate when it follows an
accepted ICP cell with LSI = 0 or an ICP cell with a bad CRC-10. The merge does
not read word 0 of a cell while it is held, so a stuff cell does not take a
link's turn. At its end the candidate is released without taking a slot in two
cases:

* it has a good CRC-10, is an ICP cell with LSI = 0 and carries the IFSN and
  offset of the cell before, or, while the link's positions are valid, the
  position that the link gave the cell before,
* it follows an accepted ICP cell with LSI = 0 and its CRC-10 is bad.

Otherwise it is kept as an ordinary OAM cell at the next position.

An accepted ICP cell with LSI = 0 announces that the next cell of the link is
the stuff cell, so that cell takes no position even with a bad CRC-10. Keeping
it would move every later cell of the link one position on, and the merge
would take them out of order until the link left SYNC. The cell is counted both as a stuff cell received
and as an ICP cell with a CRC-10 error.

When the first ICP cell of the event has the bad CRC-10, it is not accepted and
keeps its position as an OAM cell. The stuff cell that follows is recognized by
the IFSN and offset that it repeats and is released, so neither cell is an
accepted ICP cell and the positions stay aligned. When the error has changed
the IFSN or offset of the first cell, the stuff cell still carries the
position that the link gave the first cell, and it is released as well. This
second rule is from release 1.1. In release 1.0 such a stuff cell was accepted
as an ICP cell at the next position, the link ran one position ahead of the
far end until its next ICP cell took it out with LIF, and its cells were
merged one position late meanwhile. A stuff cell whose first ICP cell arrived
while the link's positions were not valid is still recognized only by the
IFSN and offset.

On transmit, a link that runs a whole cell ahead of a slower link of its group
starts a stuff count-down. Its next ICP cells carry LSI 4, 3, 2, 1 and 0, and
the engine then repeats the ICP cell with LSI = 0 as the stuff cell.

Receive path
============

Delay buffers
-------------

Each link has one 1024x64 delay buffer, which holds 146 slots of 7 words. Slot
s occupies addresses 7s to 7s + 6 and slots are written in order, wrapping
after slot 145. The receive engine exports, for each link, the slot being
written, the number of its words already written, the position tag of the cell
in that slot, the number of cells committed since its positions became valid,
the stuff-candidate hold and an abort pulse. These exports change
in the cycle in which the write is presented, one cycle before the write
reaches the macro pins, and a read requested on their strength finds the word
written.

The slots between a committed cell and the slot being written are contiguous in
position. The slot of position A is found from the slot being written and the
difference of the positions, as long as that difference is no larger than the
number of cells committed since the positions became valid (``lk_depth``). The
count starts at zero whenever the link learns its position from an ICP cell, in
HUNT or again in PRESYNC, and saturates at 145, because a cell 146 positions
back has been overwritten. A slot further back holds a cell from before the
link last lost IMA frame synchronization, or power-up data after a reset.

A delay buffer has one port. A write from the receive engine takes priority,
and a read to the same macro waits one cycle. Because a link writes one word
every 8 bytes, a read waits no longer. The 1024x64 macro has a read access of
7.3 ns at the slow corner (from the kit's Liberty view, an estimate), so its
output is registered beside the macro and the eight-way bank select is
registered in the next cycle. A read returns three cycles after the request
register, or four when it waited for a write.

Alignment
---------

The links that carry a group's cells must lie within MAX_DELAY cells of each
other. For each group, ``ima_align`` finds the aligned set, which is the
largest set of candidate links whose positions lie within MAX_DELAY cells of
each other, and every candidate outside it has the LODS defect. A candidate is
a member link with a valid position and no receive defect other than LODS
from the alignment. Of two sets of equal size, the one whose slowest link has
the later position is taken. When one link falls more than MAX_DELAY cells
behind all the others, that link alone therefore has LODS, in a group of two
links as well, and the others keep carrying cells.

The aligner works in rounds of 144 cycles, nine passes of 16 cycles. In pass i
(0 to 7) it takes the position of link i as the slow end of a window of
MAX_DELAY cells and counts the candidates in the window and the candidates
behind its slow end. It keeps the window with the most candidates in it, and
of those the window with the most candidates behind, which is the one with the
later slow end. In pass 8 it measures every link against the slow end of that
window. The candidates are taken once per round, and the LODS bits follow the
window as it was counted, because a link at its fast end can move on by a cell
before pass 8. A link that has LODS from the alignment still counts as a
candidate, because each other receive defect either clears its position valid
bit (alarm, loss of delineation, loss of IMA frame) or cannot arise while the
link is unusable (a watchdog skip). A link with another defect is measured but
is not counted and gets no LODS from the alignment.

The differential delay of a link is the distance in cells between its position
and the slow end of the aligned set, in either direction, saturated at 255 and
reported in LINK_STATUS. It is 0 for the slowest link of the set, the lead for
the other links of the set and the lag for a link that has fallen behind. It
can read one cell high, because the slow end is sampled up to a round before
the link.

From release 1.1 the aligned set has hysteresis. A candidate leaves the set only
when it lies outside the counted window in two rounds in a row, and a link with
LODS from the alignment rejoins only within MAX_DELAY − 2 cells (0 for a
MAX_DELAY below 2). The lower limit applies to every distance that involves
that link, from the slow end of a window to the link inside it and from the
link as slow end to each other link. A distance read in a round can be one
cell off in either direction, because the links start their cells at
different times and the aligner samples them some cycles apart. A link held
at exactly MAX_DELAY therefore reads MAX_DELAY + 1 only in single rounds, which
do not take it out, and never reads MAX_DELAY − 2, so it neither leaves nor
rejoins. This follows the usual practice for a delay defect of a threshold
with persistence to enter it and a lower threshold to clear it. The second
round delays a leave by 144 cycles (1.44 µs), which is under a hundredth of a
cell time at E1.

A link that leaves the set becomes unusable. The merge cursor, which waits on
the slowest usable link, then skips it at the position it waited at and reads
the other links from there. Their cells at that position are at most MAX_DELAY
+ 1 positions old, within the largest tolerated differential delay (see `Merge
lag and differential delay`_), so none of them is overwritten. The cursor then
releases a backlog of up to MAX_DELAY + 1 positions faster than the UTOPIA side
takes cells. The user cells of the backlog beyond the group's share of the
receive cell buffer are dropped whole and counted as full drops (group counter
of kind 5). The user cells that the far end sends on the late link until it
sees the link's Rx state are lost. In release 1.0, which had no hysteresis, a
link whose distance stayed at MAX_DELAY could leave and rejoin the set from one
round to the next as the positions moved by a cell. When a link rejoins behind
the cursor's position, the cursor waits for it as for any usable link, for up
to MAX_DELAY cell times, and loses no cell.

Merge
-----

Each group has its own cursor, which holds a position A and a link. The cursor
visits the group's links in LID order at each position. A link is far behind
when its position is more than 256 positions behind A, the range of the 8-bit
slot index, which covers the 146 slots. When the group is enabled, the cursor
starts at the position of its first usable link and at its lowest link. When
no link is usable, it waits for the first link that becomes usable. If that
link is at A or behind A but not far behind, the cursor keeps A and goes on
with the link that it would have visited next, so the late cells of that link
are skipped and no cell is delivered twice or after a later one. A link ahead
of A or far behind, as from a far end that numbers its frames anew, moves the
cursor to the link's position and its lowest link as at the start. It skips a
link that is not in the active set announced for the frame of A, that is not
usable or whose position is not valid, and it passes a link outside the
announced set only once that link has reached the position, so the cursor
never runs ahead of the slowest link. While no usable link is announced, all
usable links are awaited, which keeps the cursor from running ahead at
start-up. It waits while the link's position is behind A, unless the link is
far behind and is skipped, and while the cell at A is held as a stuff
candidate.
A cell further back than the link's count of committed cells is missing, and
the link is skipped at that position without a read. The count is sampled with
the link's slot and position when the cursor locates the cell, compared in the
next cycle and acted on in the cycle after, which keeps the comparison out of
the next-state logic that the read responses drive.
Otherwise it reads word 0 of the cell at A. A user cell with a matching tag is
forwarded word by word, each word read once it has been written, and committed
to the UTOPIA side after word 6. An ICP or filler cell is dropped after word 0.
A tag newer than A, a cleared position valid bit, an older tag in a committed
slot, or an abort while the cell is being forwarded, means the cell is missing.
The cursor then discards the uncommitted part in the receive cell buffer and
skips the link at that position. An older tag in the slot being written means
the cell has not arrived yet, and the cursor locates it again.

The active set of frame F is taken from the Tx states in the ICP cells received
in frame F − 1, because the ICP cells sent in a frame announce the links that
carry user cells in the next frame. The cursor keeps the sets of four frames,
indexed by the two low bits of the IFSN.

The cursors share one read port of the delay buffers. The port grants one read
at most once in two cycles, round robin over the groups that have a readable
word, and no group waits on another group's cell. A cursor issues its next read
only after the previous one has returned. A read of a word of the cell being
cut through is urgent. It is requested in the cycle in which the word is
presented for writing, because the delay buffer holds a read one cycle behind
a write to its macro, and it is granted ahead of the round robin, which it
leaves where it was. At the framer bus's full rate words are presented at most
once in two cycles, so one group at a time has an urgent read. The receive cell buffer takes one
64-bit word in two cycles, so one spare entry in its write pipeline is enough.

If a group has no space in the receive cell buffer at word 0 of a user cell,
the merge drops the whole cell and counts it as a full drop. The cursor keeps
reading the links in step, so the delay buffers do not back up into the links.

Receive latency
---------------

For a group with no differential delay on an idle chip (all other cells filler
or ICP cells), the last byte of a cell captured on the framer bus reaches the
receive cell buffer within 11 core cycles. This needs the cut-through merge.
The table counts ``clk`` edges from the rising edge of ``fr_clk_int``, itself
a ``clk`` edge, that captures the last byte from the framer bus.

.. list-table:: Receive latency
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - The last word
   * - 0
     - last byte captured in the framer input register
   * - 1
     - last byte copied into the ``clk`` domain
   * - 2
     - descrambled, delineation and ICP state updated
   * - 3
     - word 6 complete, write presented, link progress updated and urgent
       read requested
   * - 4
     - write registered at the delay-buffer pins, read request registered
   * - 5
     - written into the delay buffer, read issued after its wait
   * - 6
     - read sampled by the macro
   * - 7
     - read data registered beside the macro
   * - 8
     - eight-way bank select registered
   * - 9
     - high half registered at the receive cell buffer pins
   * - 10
     - high half written, low half registered at the pins
   * - 11
     - low half written, cell shown to the UTOPIA side

The read of word 6 is urgent (see `Merge`_). A grant to another group at edge
3 or 4 delays its request register by one cycle, to edge 5, where the read
would have waited behind the write anyway, so the count holds while other
groups read. The receive latency check counts 11 cycles for every cell, with
group 0 alone, beside a second group on links 2 to 7, and with eight groups
built beside three more groups of two links, where the other groups carry
filler and ICP cells and slide past group 0 at every phase.

The cell is announced on ``utp_clk``, which is asynchronous to ``clk``.
Counting ``utp_clk`` rising edges from the first one after edge 11, an idle
UTOPIA receive side answers a poll of the group's address sampled at edge 6
with ``utp_rx_clav`` = 1. The write pointer crosses in Gray code through a
two-stage synchronizer, and the head of the cell (words 0 and 1 in the receive
cell buffer, with the header and HEC) is fetched before ``utp_rx_clav`` can
announce it. When the first synchronizer stage misses a pointer that changes
just before its edge, every later step comes one edge later, and the poll is
answered at edge 7.

.. list-table:: From the receive cell buffer to ``utp_rx_clav``
   :header-rows: 1
   :widths: 16 84

   * - ``utp_clk`` edge
     - The cell
   * - 1
     - write pointer taken by the first synchronizer stage
   * - 2
     - write pointer in the second stage, cell available to the UTOPIA side
   * - 3
     - word 0 of the head read from the receive cell buffer
   * - 4
     - word 0 registered, word 1 read
   * - 5
     - HEC byte registered, head complete
   * - 6
     - poll address sampled, ``utp_rx_clav`` driven high until edge 7

Merge lag and differential delay
--------------------------------

The merge lag is the time from the end of the slowest link's cell at position A
until the cursor has finished position A. It is largest when the slowest link
comes first in LID order and the k later links of the group carry user cells
while B groups compete for the read port. A read then takes 6 cycles from grant
to grant, plus 2 cycles for each other busy group, and each cell costs 7 reads
and 4 cycles to locate, which gives L0 = k × (7 × (6 + 2 (B − 1)) + 4) cycles.
The slowest link, the k later links and at least one link in each other busy
group share the eight links, so k + B is at most 8. L0 is largest at k = 5 and
B = 3 with 370 cycles, and with the delivered two groups at k = 6 and B = 2
with 360 cycles. Each urgent read of another group adds 2 cycles. It needs a
word completed on a link, and in L cycles at most L / 16 + 7 words are
completed, since the framer bus carries one byte in two cycles and each of the
eight links can hold 7 bytes of a word when L begins. The lag L is therefore at
most 8 / 7 × (L0 + 14), 439 cycles (4.4 µs), and 428 cycles with the delivered
two groups. A cell lasts at least 848 cycles at the full framer-bus
rate and 22,080 cycles (220.8 µs) at E1 with 30 payload timeslots, so the
cursor finishes a position before the slowest link completes the next.

A fast link's cell at position A is overwritten when that link starts position
A + 146. While the link writes A + 145, the cell at A lies in the slot written
next, and the link can start to overwrite it while the cursor still reads it,
so the cell is safe only while the fast link's position is at most A + 144. The
cursor locates it, at the latest, within the lag after the slowest link has
completed A, when the slowest link is writing A + 1. The largest tolerated
differential delay is therefore 143 cells (31.6 ms at E1). With the watchdog
on, a cursor can also wait up to WATCHDOG cycles on a silent link while the
fast links go on writing, which takes ceil(WATCHDOG / cell time) cells off this
bound. At E1 with the reset value of WATCHDOG this leaves 142 cells (31.4 ms),
which bounds MAX_DELAY. Note that the cursor treats a cell as overwritten only
from 146 positions back, so a setting above this bound lets a cell 145
positions back be read while it is overwritten. The reset value of MAX_DELAY,
120 cells (26.5 ms), removes a link with LODS well before the limit.

Transmit path
=============

The UTOPIA transmit side writes 14 words per cell into a free slot of the
transmit cell buffer and commits the cell under the rule given in the
Ajaccio-IMA interface manual (UTOPIA port, Transmit side). A short cell,
which ends by a new start of cell or another selection before its 53rd byte,
is dropped and flips its group's toggle on ``utp_clk``. The toggles cross into
``clk`` through a two-stage synchronizer beside the transmit pointers, and
each change counts one short cell in the group's counter of kind 8. A toggle
keeps each level for at least one ``utp_clk`` cycle, which is two ``clk``
cycles, so no change is missed. The cells taken by the ATM layer are counted
(kind 1) from a toggle per group in the same way, flipped when a cell's last
word is read. The toggles and their synchronizers are reset only by the
functional reset, on both sides at once, so no reset makes a false count.

A mover in the ``clk`` domain takes committed cells, round robin over the
groups that the reservation admits, reads each 64-bit word as two halves and
writes it into a free slot of the transmit queue. The mover waits three cycles
after each cell so that the registered admission sees it.

The scheduler keeps for each group its next position (F, p) and, for each link,
a queue of four assigned positions. When a link needs a cell and its queue is
empty, the scheduler assigns position (F, p) to every link of the group. The
link whose offset is p gets its ICP cell. The others get user cells in LID
order while the group's transmit queue has cells and the link is in the frame's
active set, and filler cells otherwise. The links of a position are assigned
one per cycle in LID order, so a cell that reaches the queue meanwhile can
follow filler cells on lower links of that position. A position is assigned
only when every link of the group has room for it. While a link of the group
holds four positions, a link that needs a cell gets an idle cell instead, so no
link misses a position whatever the order of the framer's requests. A link that
the framer stops serving therefore holds back its group once its queue is full,
until it is served again or its enable is cleared. At the start of each
frame the scheduler latches the set of links with Tx state active. ICP cells of
frame F announce that set, and user cells of frame F + 1 go to it while the
group is operational. The ICP cells report the links of the announced set as
active and the other links with Tx state active as usable. A link removed
during a frame leaves the announced set from the next ICP cell on, which
reports it as not in group, or in its new state if it has been enabled again
by then. Otherwise all ICP cells of a frame announce the same set.

The transmit engine keeps a context per link, prefetches the header and the
words of a user cell from the transmit queue, and returns the queue slot after
the last word has been read. It builds the ICP, filler and idle payloads
itself, computes the HEC and scrambles the payload of all cells, idle cells
included, from a scrambler state that is zero after reset. A user cell starts
only once its header has arrived from the queue. Its answer to a framer request
is registered two ``clk`` cycles after the request reaches the core, which
gives the fixed latency of the framer bus.

Buffer reservations
-------------------

The transmit queue has 36 slots of 7 words. Each group with enabled links
reserves its number of links with Tx state active plus two slots, and a group
without enabled links reserves none. A group below its reservation is admitted
while any slot is free. Above it, a group is admitted only while the free slots
exceed the other groups' unused reservations and while fewer than 12 of its
cells wait for a position. The cells already assigned to positions are not
counted against that cap, because the links' queues of four positions bound
them, and with eight links whose cell boundaries lie apart they hold most of a
group's slots. The sum of the reservations is at most 8 + 2 ×
the number of groups with enabled links (12 with two groups, 24 with eight),
which always fits. Each sending link holds the slot of the cell in
transmission, and the reservation keeps one group from starving another of
slots.

The receive and transmit cell buffers hold 18 slots of 14 words each. In both
buffers the slots are shared by the groups, and each group keeps the order of
its own cells. A receive slot is freed when the UTOPIA side has read its last
word, and a transmit slot when the mover has read its last word.

On receive, a group with enabled links reserves one slot more than its number
of enabled links, so it can hold the cells of one position while the UTOPIA
side reads the cell before. A group without links reserves none, and the
reservations add up to at most 16 whatever ``NUM_GROUPS``. A group holding
fewer cells than its reservation has space while at least two slots are free.
Above its reservation, a group has space only while the free slots exceed the
other groups' unused reservations by at least two.

On transmit, every group reserves one slot and holds at most 9, so the link
configuration, which is kept on ``clk``, plays no part on ``utp_clk``. A group
is covered for its next cell by its reserved slot while it holds no cell, and
otherwise by a claim, which an answer of ``utp_tx_clav`` = 1 records and the
group's next accepted start consumes. The free slots cover every covered group
at every edge. A start of a covered group is always accepted, and any other
start only while a free slot remains beyond the covered groups. A start that
cuts a cell short takes over that cell's slot and is judged with the cell
removed. One group can therefore take 9 slots whatever ``NUM_GROUPS``, and a
group whose cells are not moved leaves every other group its reservation or
claim. With two groups each group can always take 9 slots.

A start and a claim reach the buffer one edge after the UTOPIA side registers
them, in the same stage, the start first. A poll is answered from the buffer's
registers together with that stage and with a start sampled at the polling edge
itself. Each of the two starts takes its group's reserved slot or claim, or
else a free slot beyond the covered groups, and the answer leaves those slots
out. A group below 9 cells is then answered 1 if it is covered, or if a free
slot remains beyond the covered groups, and in the second case the answer
records a claim. To keep the path from the registers to ``utp_tx_clav`` short,
the answer counts a start that takes over a slot as taking a new one and counts
slots freed at the polling edge only from the next edge, so at worst it answers
0 where 1 would have been safe. The claims are reset with the ``utp_clk``
domain, so none outlives the selection.

A group's order list is written on ``utp_clk`` in the same edge as its write
pointer, and the mover reads an entry only below the write pointer that has
crossed into ``clk``.

Throughput
==========

The framer bus carries one byte per ``fr_clk`` cycle in each direction, in any
link order, which is 943 cells per 100,000 core cycles. One cell in 128 on each
link is an ICP cell, so the links carry up to 936 user cells in that time.

The UTOPIA port runs at one byte per ``utp_clk`` cycle. On receive each cell
needs a new selection, so a cell takes at least 54 ``utp_clk`` cycles and the
port carries up to 925 cells per 100,000 core cycles. The head of a group's
next cell is fetched while its current cell goes out, so the same group can
follow itself at that rate. On transmit cells may follow back to back and the
port carries up to 943. The merge read port (one 64-bit word per two cycles)
and the mover (about 40 cycles per cell) are well above these rates.

With all eight links in loopback at the full framer rate and the ATM layer
offering and taking cells at its full rate, the UTOPIA receive port is
therefore the limit. The chip delivers at least 850 user cells per 100,000 core
cycles on that port. The user cells beyond what the port takes fill the group's
share of the receive cell buffer, and the merge then drops them whole and
counts them as full drops (group counter of kind 5). The testbench reports the
delivered figure as ``FIGURE rx_cells_per_100k_cycles`` from its sustained
workload, which measures 914.

Memories
========

.. list-table:: Memories
   :header-rows: 1
   :widths: 24 32 44

   * - Instance
     - Macro
     - Use
   * - ``u_delay_buffer[0..7]``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - one per link, 146 slots of 7 words
   * - ``u_tx_queue``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 36 slots of 7 words, shared by the groups
   * - ``u_tx_cell_buffer``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - UTOPIA side writes port B on ``utp_clk``, core reads port A
   * - ``u_rx_cell_buffer``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - core writes port A, UTOPIA side reads port B on ``utp_clk``
   * - ``u_counter_bank``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 256 counters of 32 bits, per link and per group

The delay buffers are sized for the differential delay. At E1 with 30 payload
timeslots a link carries 4,528 cells/s, and 146 slots hold 32 ms of cells. The
bit masks are tied to all ones and ``A_DLY`` and ``B_DLY`` are tied high. Each
wrapper contains a BIST collar that drives the macro's BIST pins.

Link and group state machines
=============================

One machine in ``ima_link_ctrl`` holds the state of all links and groups. All
its outputs come from registers.

A link is a member of a group when it is enabled, its group number is below
``NUM_GROUPS`` and that group is enabled. An accepted ICP cell is used only
when its link is a member, it carries the group's IMA ID and it comes from the
group's reference link. The reference link is the lowest member link free of
defects, or any member link while none is free of defects. Such a cell updates
the far-end group state and the far-end Tx and Rx states of all member links of
that group. The ICP cells of a link with a longer delay are older and would set
the view back by up to a frame, which the reference link avoids. The far-end
view of a link that is not a member is cleared.

The receive defect of a member link is physical when the framer alarm is set or
delineation is lost, LIF when IMA frame synchronization is lost, and LODS when
the link is outside its group's aligned set (see `Alignment`_) or a watchdog
hold is active. The
first of these that applies is reported.

.. list-table:: Link states
   :header-rows: 1
   :widths: 18 82

   * - State
     - Rule
   * - Rx not in group
     - the link is not a member
   * - Rx unusable
     - the link has a receive defect
   * - Rx usable
     - no defect, and the far end does not report its Tx state as active
   * - Rx active
     - no defect, and the far end reports its Tx state as active
   * - Tx not in group
     - the link is not a member
   * - Tx unusable
     - the link is not a candidate
   * - Tx usable
     - the link is a candidate, and the group has fewer candidates than its
       minimum number of links
   * - Tx active
     - the link is a candidate, and the group has at least its minimum
       number of candidates

A candidate is a member link of a group in insufficient-links or operational
whose far end reports its Rx state as usable or active. A minimum of 0 counts
as 1. The Tx rule uses candidates, not the operational state, because a rule in
which Tx active needs an operational group, and an operational group needs Tx
active links, never leaves start-up.

.. list-table:: Group states
   :header-rows: 1
   :widths: 26 74

   * - Transition
     - Condition
   * - not configured to start-up
     - the group is enabled
   * - start-up to start-up-ack
     - the far end reports any state other than not configured or
       config-aborted
   * - start-up-ack to insufficient-links
     - the far end reports a state beyond start-up
   * - insufficient-links to operational
     - at least the minimum number of links have Tx and Rx active
   * - operational to insufficient-links
     - fewer than the minimum number of links have Tx and Rx active
   * - any state to not configured
     - the group is disabled

A far end that reports start-up leaves this end in its state. Restarting on
that report was removed, because a stale ICP cell still in flight after a quick
disable and enable made both ends restart in turn.

An ICP cell takes the IMA ID, the group state and the link information of its
group at its first byte, and a stuff cell repeats the ICP cell before it. The
other fields of payload bytes 6 to 44 are constant. Each group keeps the
contents and the SCCI of its last ICP cell. A new ICP cell whose contents
differ from them carries that SCCI plus one (modulo 256), and a cell with the
same contents carries the same SCCI. The transmit engine serves one link per
cycle, so ICP cells of one group take their contents one after the other.
After reset the stored contents are all zero and the SCCI is 0. The far-end
view is loaded at the edge that ends the ICP cell's report, and the link states
follow at the next edge.

Link addition and removal
-------------------------

A link is added by enabling it with its group number. Its receive side gains
delineation after seven correct HECs and IMA frame synchronization after two
accepted ICP cells, and its Rx state becomes usable. When the far end reports
its Rx state as usable, the link becomes a candidate, and its Tx state becomes
active once the group has enough candidates. The scheduler then announces it in
the next frame's ICP cells, and user cells go to it from the frame after.

Clearing a link's enable removes it at once. Positions already assigned to it
are still sent as positions of its old group, followed by idle cells. A link
moved to another group sends them the same way before its first position in the
new group. The ICP cells on the other links report
the link as not in group from then on, and the far end drops it from its active
set after one frame.

Link failure, abort and watchdog
--------------------------------

When a link's framer alarm rises, delineation is lost, or a header is incorrect
in SYNC, the receive engine abandons the cell being written. The link's write
pointer returns to the start of the slot, the position valid bit falls and an
abort pulse is sent to the merge. If the link's cursor is forwarding that cell,
it discards the uncommitted part in the receive cell buffer and skips the link
at that position. The link's Rx state becomes unusable with the defect
reported, and its ICP cells tell the far end, which stops sending user cells on
it after the next announcement.

A watchdog covers a link that stops without an alarm. If a cursor waits on one
link for WATCHDOG cycles without a word written on it, it skips that link at
that position, discarding a partly forwarded cell. The link is then held in
LODS until two ICP cells have arrived on it. The other links go on writing
while the cursor waits, and the backlog is released and its excess dropped as
after a late link (see `Alignment`_). WATCHDOG must exceed the longest
gap between two word writes of a working link, which at E1 is 8 payload bytes
spread over at most 9 timeslots (35.2 µs). The reset value of 4096 cycles (41
µs) meets this for E1, and slower lines need a larger value. A value of 0 turns
the watchdog off.

A failed link rejoins once its receive side has delineation and new IMA frame
synchronization, which takes two accepted ICP cells. Its Rx state returns to
usable and its Tx state follows the far end as for a new link.

Memory BIST
===========

The BIST controller runs a March C− test (up w0, up r0 w1, up r1 w0, down r0
w1, down r1 w0, up r0) on all 12 macros at once at 100 MHz through their own
BIST ports. It is started and read through the TAP (see the interface manual).
The macros' datasheet forbids an access in the cycle before and after
``BIST_EN`` changes, and no timing arc covers ``BIST_EN``, so the controller
enters and leaves the test in steps of 16 ``clk`` cycles. A step is eight
``utp_clk`` cycles, which covers the two-stage reset synchronizers of the
slowest clock that the hold resets and keeps the accesses well away from a
``BIST_EN`` edge.

.. list-table:: BIST sequence
   :header-rows: 1
   :widths: 14 16 70

   * - Step
     - Cycles
     - Action
   * - start
     - 2
     - MBIST instruction synchronized into the ``clk`` domain
   * - hold
     - 16
     - functional domains held in reset, ports closed, enables low
   * - select
     - 16
     - ``fr_clk_int`` and ``utp_clk`` switched to ``clk``
   * - enable
     - 16
     - ``BIST_EN`` raised with the macro enables low, collar results cleared
       to failed, port B results sampled
   * - run
     - 12,800
     - March C− over addresses 0 to 1023 on port A (10,240 cycles), then 0
       to 255 on port B of the two-port macros (2,560 cycles)
   * - drain
     - 16
     - last reads compared, port B results synchronized, fail bits latched,
       done set
   * - stop
     - 16
     - after the instruction is changed, macro enables low
   * - disable
     - 16
     - ``BIST_EN`` lowered
   * - release
     - 16
     - functional clocks restored, then the hold is released

Each collar keeps a local copy of the broadcast bus beside its macro, ignores
addresses beyond the macro's depth, answers only for its port and compares the
read data two cycles after the read. A collar of a single-port macro stays
idle during the port B pass. All 12
macros are active at once for addresses 0 to 255 of each port A element, which
is the heaviest draw of the chip.

Each collar returns a registered result that reads as failed unless the
collar has seen the last operation of its own port's pass since the clear and
no miscompare. The result is cleared to failed in every step outside the test
and in the enable step, and a miscompare is sticky until the next clear. A
macro's fail bit is the OR of its collars' results, so it reads 1 unless every
collar of that macro completed the march and compared every read correctly.

The port B collars of the two cell buffers run on ``utp_clk`` outside the test,
so their results reach the controller through a two-stage synchronizer. The
results have no reset. A collar whose clock never ran keeps the result of an
earlier test or a random power-up value. To catch this, the controller samples
each port B result at the end of the enable step, when it must read failed
after the clear, and sets the macro's fail bit if it does not. A port B collar
therefore counts as passed only if its result was seen to change from failed to
passed within the test.

The test ends at once when the instruction changes, whatever the step, and
leaves through stop, disable and release. Because the exit passes through the
normal reset release, no functional pointer survives into memory that the test
has overwritten, and the counter sweep clears the counter bank. Done and the
fail bits are kept until the next test or ``rst_n``. A ``rst_n`` pulse during a
test resets the controller, and the test starts again after the release if the
MBIST instruction is still loaded.

Floorplan
=========

The die is set by the core area, not by the pads. The east edge holds 39 pads,
which need 3,480 µm of die edge with its corners (39 × 80 µm pads and two 180
µm corners). The floorplan script also reserves the 140 µm pad-ring offset at
both ends and a 2 µm filler beside each pad, which comes to 3,840 µm. The die
height that the core area sets, given in the table below, is larger than this.

The core is sized for 52% utilization, counting standard cells and macros over
the core, with a 2:1 aspect ratio where the area allows. It is not narrower
than the delay-buffer field, which sets the width of the delivered build. The
first estimate assumed about 32,000 cells and four groups. Synthesis of the
delivered build with two groups, the smallest accepted number, replaces it
with 37,306 logic cells, and the specification's ceiling of 64,000 cells on the
synthesized count holds. The design is neither padded nor cut to meet the
estimate.

.. list-table:: Core and die
   :header-rows: 1
   :widths: 36 20 20 24

   * - Figure
     - First estimate
     - Two groups
     - Source
   * - cells after synthesis
     - about 32,000
     - 42,156
     - synthesis
   * - registers
     - 
     - 11,648
     - synthesis
   * - standard-cell area (flops as scan flops)
     - 1.01 mm² (implied)
     - 1.015 mm²
     - floorplan stage
   * - macro area (12 macros)
     - 2.447 mm²
     - 2.447 mm²
     - kit LEF sizes
   * - core area at 52%
     - 6.65 mm²
     - 6.66 mm²
     - derived
   * - core width × height
     - 1,900 × 3,500 µm
     - 1,909 × 3,489 µm
     - floorplan stage
   * - die width × height
     - 2,400 × 4,000 µm
     - 2,710 × 4,290 µm
     - floorplan stage

At two groups the area alone would give a core 1,824 µm wide, so the field
width of 1,909 µm sets the core and the aspect ratio becomes 1.83. The die is
11.63 mm², inside the specification's outline of 11.7 mm².

Release 1.1 is placed in release 1.0's core and die, 1,908.96 × 3,507.84 µm
and 2,710 × 4,310 µm (11.68 mm²), so that both releases share one package and
pinout. Its repaired RTL has 43,689 logic cells and 1.116 mm² of standard
cells, which fill that core to 53.2% at the floorplan.

The macro area comes from the kit's LEF sizes: 1024x64 is 784.48 × 336.46 µm (8
instances), 256x64 is 784.48 × 118.78 µm, the single-port 256x32 is 416.64 ×
118.78 µm and the two-port 256x32 is 702.83 × 136.97 µm (2 instances). The die
adds 400 µm to each side of the core for the 140 µm pad-ring offset, the 180 µm
pads and an 80 µm gap for the core ring. Core sizes are rounded up to the 0.48
µm site and the 3.78 µm row.

.. list-table:: Derived sizes
   :header-rows: 1
   :widths: 44 20 36

   * - Size
     - Value
     - Derivation
   * - edge strips (west and east)
     - 50 µm
     - pad-side buses
   * - delay-buffer field width
     - 1,908.96 µm
     - 2 strips + 2 macro widths + 240 µm centre channel
   * - centre channel
     - 240 µm
     - bank select of eight macros, clock trunk and north-south buses; at
       200 µm global routing detoured the read data round the pin-channel
       mouths
   * - pin channels (two)
     - 150 µm
     - write and read registers, bank select and hold buffers of four
       macros
   * - gap between back-to-back rows
     - 30 µm
     - separates the two middle rows, whose backs face each other
   * - delay-buffer field height
     - 1,675.84 µm
     - 4 macro heights + 2 pin channels + 1 gap
   * - south and north bands
     - 945 µm each
     - (core height − field height) / 2
   * - keep-out around each macro
     - 15 µm
     - halo in the placement rows

The eight delay buffers fill the middle of the core in two columns (links 0 to
3 west, 4 to 7 east) and four rows. Their pins are on one long edge, so the
rows face each other in pairs across the two pin channels, with the lower macro
of each pair mirrored. Each pin channel holds the write and read registers of
its four macros and a four-way part of the bank select. The pin channels are
sized for the hold buffers that the macros' inputs need, whose data-in hold is
about 1 ns at the slow corner against a clock-to-output near 0.3 ns. The centre
channel carries the clock trunk, the bus between the pin channels and the south
band, the per-link status and the cross-core control.

The south band holds the receive path from the framer's receive pads on the
west to the receive cell buffer and the UTOPIA receive pads on the east. It
contains the receive engine, alignment, merge, receive cell buffer, counter
bank, TAP, BIST controller and the link and group state machine. The north band
holds the transmit path from the UTOPIA transmit pads through the transmit cell
buffer and the transmit queue to the scheduler and the transmit engine beside
the framer's transmit pads, and the SPI port. The per-link status of the state
machine is registered again on the north side of the field before it fans out
into the scheduler.

Clock trunk
===========

``clk`` enters at the middle of the south edge, below the centre channel. Its
insertion delay from the pad must stay within 3.5 ns at the slow corner. A
stock tree over this core comes to about 3.9 ns, and the trunk is therefore
placed by a script of its own. Four ``sg13g2_buf_16`` stations in the centre
channel feed each other from south to north, one in the middle of the south
band, one in each pin channel and one in the middle of the north band. Each
station drives a tap buffer, and each clock load connects to the tap nearest to
it in y. The tree builder builds only below the taps, with a skew bound of 0.2
ns and clusters of eight sinks, because the kit's fanout limit of 8 also holds
on clock nets. The taps reached earlier then get a chain of buffers ahead of
their tree, so that all four trees end at the latency of the latest one, and
each cell of a chain is placed two rows above the one before, so that no two
share a supply rail. In release 1.1 a stage after the tree moves each chain's
``sg13g2_buf_16`` to its end, with the ``sg13g2_buf_4`` ahead of it, and then
adds or removes ``sg13g2_buf_2`` delay cells at the chain's head until the tap
is back at the latest tap without a chain. The last cell drives the whole tap
net and its leaf buffers, and a delay cell there adds about 0.4 ns on the
south tap, enough to carry the registers behind the receive contexts' clock
gates over 3.5 ns. The
trunk nets have a rule of 0.8 µm wide Metal4 at 0.8 µm spacing in the centre
channel, clear of the power-grid work, so that the hot-spot fixes do not need
to move them.

.. list-table:: Clock latency budget, slow corner
   :header-rows: 1
   :widths: 40 20 20

   * - Segment
     - Length
     - Budget
   * - ``clk`` pad
     - 
     - 0.40 ns
   * - pad to south station
     - 557 µm
     - 0.25 ns
   * - south station to lower pin channel
     - 885 µm
     - 0.25 ns
   * - lower to upper pin channel
     - 850 µm
     - 0.25 ns
   * - upper pin channel to north station
     - 885 µm
     - 0.25 ns
   * - tap buffer
     - 
     - 0.25 ns
   * - tree below the tap
     - up to about 1 mm
     - 1.00 ns
   * - clock gate
     - 
     - 0.30 ns
   * - total to the north band
     - 3,177 µm
     - 2.95 ns

With the 5% late derate the north band comes to 3.10 ns, which leaves 0.40 ns
for the hot-spot work. The segment lengths come from the floorplan of the
delivered build, and the budgets are estimates.

.. list-table:: Measured insertion delay, slow corner, finished layout (``make clock-insertion``, c34454b)
   :header-rows: 1
   :widths: 30 30 40

   * - Clock
     - Clock pins (``func``)
     - Insertion delay from the ``clk`` pad
   * - ``clk``
     - 10,852
     - 2.730 ns to 3.272 ns, the same in every mode
   * - ``fr_clk_int``
     - 27
     - 4.876 ns to 4.917 ns in ``func``

``fr_clk_int`` arrives later because it passes the divider register, and the
framer-bus budgets absorb this because they are taken against ``fr_clk``, which
is forwarded from ``fr_clk_int``.

Power grid
==========

A core ring on TopMetal1 and TopMetal2 (20 µm wide, 5 µm apart, 10 µm from the
core) carries VDD outside and VSS inside. The six VDD and six VSS core pads are
its only feed. Each of them reaches its own ring through two straps of its own
straight in front of it, at most 28 µm wide and joined by a bar on the pad's
rail, because the kit asks for slits in top-metal shapes wider than 30 µm. A
strap crosses the other supply's rail or ring on the top metal that this wire
does not use, and TopVia2 arrays tie it to its ring and, at a VSS pad, to the
pad's rail. The ring does not join the pad ring's rails elsewhere.

A mesh of 20 µm straps at a 100 µm pitch on TopMetal1 and TopMetal2 covers the
core, and the Metal1 rails follow the rows. Each rail reaches TopMetal1 through
a via stack of 24 cuts (10 µm) wherever a TopMetal1 strap crosses its row. A
stack closes the upright Metal2 and Metal4 tracks across its width, so the
stacks are not widened with the straps. The TopMetal1 pattern is placed from
the delay-buffer columns. The VDD column's stack ends at the centre channel's
middle, where the trunk buffers begin, and a VSS column lies 50 µm to each
side, so the channel keeps three stack columns and each end of its 170 µm rows
lies within 40 µm of a VSS stack. The VSS pads sit at the corners of the west and east rows, farther from
the field than the VDD pads, which is why VSS gets the ends. A further 8 µm VSS
strap covers the east strip's rows, which the pattern leaves to VDD. Metal5
straps (6 µm wide at a 40 µm pitch) cross the Metal4 supply pins of each macro
(``VDD!``, ``VDDARRAY!``, ``VSS!``) and connect to TopMetal1. Signals use Metal1
to Metal5.

Static IR drop on each rail must stay within 2% at 1.25 times the power of the
power virus, with current fed only from the 12 core pads. The power virus is
concurrent BIST of all 12 macros at 100 MHz, whose netlist simulation gives the
activity. Static IR drop is linear in the current, so the check is made at the
simulated power with a limit of 1.6% (17.3 mV at 1.08 V). The analysis feeds
each rail at one point per pad, the middle of the pad's bar. The hot spots lie
over the delay-buffer field and its channels, where the macros block Metal1 to
Metal4 and the field is farthest from every pad.

.. list-table:: Static drop at the power virus, slow corner (``signoff --only power,ir``, c34454b)
   :header-rows: 1
   :widths: 30 35 35

   * - Rail
     - Worst drop
     - At 1.25 times the power
   * - VDD
     - 2.40 mV (0.222%)
     - 0.28%
   * - VSS
     - 2.42 mV (0.224%)
     - 0.28%

Protocol model
==============

The link protocol was model-checked before the merge and the state machine were
written, with two Murphi models that are described in the notes on the protocol
models. The messages model holds both ends of one group of two links, with ICP
cells in flight on each link and direction and the links within one frame of
each other. It checks that a removed link leaves the group, that a failed link
is not usable, that a group is operational only with enough active links, that
no cell comes that a state does not expect, and that both ends settle once
configuration changes and faults stop. The merge model follows the receive
engine, the delay buffers and one cursor cycle by cycle and checks the
ownership, data and order of every word read. Every run finishes within the
five-minute limit.

.. list-table:: Counterexamples and decisions
   :header-rows: 1
   :widths: 30 70

   * - Counterexample
     - Decision
   * - Tx active needed an operational group, so both ends stayed in
       insufficient-links
     - Tx active once the group is in insufficient-links or operational and
       the far end reports Rx usable or active (see `Link and group state
       machines`_).
   * - an older ICP cell of a slower link set the far-end view back to
       start-up
     - The model takes the view only from ICP cells no older than the newest
       frame seen, and the state machine takes it from its reference link.
   * - after a rejoin the cursor computed a slot not written since reset and
       read power-up data as a cell
     - Cells further back than those committed since the positions became
       valid count as missing (see `Delay buffers`_).
   * - a cut-through read from the oldest slot while the link starts to
       overwrite it
     - A cell 145 or more positions back is missing, which gives the
       tolerated differential delay derived under `Merge lag and differential
       delay`_.

The receive engine takes the messages model's rule for a stuff candidate. The
OAM cell directly after an accepted ICP cell with LSI = 0 is the stuff cell
even with a bad CRC-10, and it takes no position (see `Stuff events`_). The
models also fix rules that the RTL follows differently, which verification must
take from the RTL described above. In the model a disagreeing ICP cell in SYNC
realigns the position, while the receive engine keeps its prediction for the
first disagreeing cell. In the model a stuff cell whose first ICP cell had a
bad CRC-10 is accepted in its place, while the receive engine releases it as a
stuff cell and keeps the position that the first cell took. The models
leave out the IMA ID check, the LSI count-down, the SCCI, group restart and
disable, more than one event per run, a second group with the shared read port
and a full receive cell buffer.

Derivative ima_chip_long_delay
==============================

The derivative ``ima_chip_long_delay`` doubles the differential delay that a
group tolerates. Its top module is ``ima_chip``, and its pinout, clocks, modes,
resets, ports, test structures and targets are those of release 1.1. The eight
delay buffers are RM_IHPSG13_1P_2048x64_c2_bm_bist macros (784.48 x 626.70 µm)
with 292 slots each. The pointers, the slot arithmetic of the receive engine
and the merge, MAX_DELAY and the BIST address counter are widened to match, and
the core carries spare-cell groups for metal-only changes. Everything that this
chapter does not name is as described for release 1.1.

Sizes
-----

.. list-table:: Sizes of the derivative against release 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``ima_chip`` release 1.1
     - ``ima_chip_long_delay``
   * - delay buffer macro
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
   * - macro outline
     - 784.48 x 336.46 µm
     - 784.48 x 626.70 µm
   * - read access at the slow corner (Liberty, estimate)
     - 7.3 ns
     - 9.0 ns
   * - slots per link (``DB_SLOTS``)
     - 146
     - 292
   * - words written by the receive engine
     - 1,022 of 1,024
     - 2,044 of 2,048
   * - word address (``db_wr_addr``, ``rd_req_addr``)
     - 10 bits
     - 11 bits
   * - slot number (``lk_slot``)
     - 8 bits, 0 to 145
     - 9 bits, 0 to 291
   * - committed-cell count (``lk_depth``)
     - 8 bits, saturates at 145
     - 9 bits, saturates at 291
   * - cell treated as overwritten from
     - 146 positions back
     - 291 positions back
   * - cursor waits on a link behind it by at most
     - 256 positions
     - 512 positions
   * - largest tolerated differential delay
     - 143 cells (31.6 ms at E1)
     - 289 cells (63.8 ms at E1)
   * - the same with WATCHDOG at or below one cell time
     - 142 cells (31.4 ms)
     - 288 cells (63.6 ms)
   * - MAX_DELAY
     - 8 bits, reset value 120
     - 9 bits, reset value 272, largest value 288
   * - differential delay in LINK_STATUS
     - bits 31:24, 255 or more reads 255
     - bits 31:24 as in release 1.1, and bits 20:12 with 511 or more
       reading 511
   * - BIST broadcast address (``MB_W``)
     - 10 bits (``MB_W`` = 18)
     - 11 bits (``MB_W`` = 19)
   * - BIST run step
     - 12,800 cycles
     - 23,040 cycles
   * - IDCODE
     - 0x1A1A8001
     - 0x1A1A9001
   * - CHIP_ID
     - 0x1A1A0001
     - 0x1A1A0002

Positions stay 15 bits wide (IFSN and offset), which is far above twice the
number of slots, so position differences keep their meaning. The 256-word
macros keep 8-bit addresses.

Delay buffers of the derivative
-------------------------------

Each link has one 2048x64 delay buffer, which holds 292 slots of 7 words. Slot
s occupies addresses 7s to 7s + 6 and slots are written in order, wrapping
after slot 291. Addresses 2,044 to 2,047 are never written by the receive
engine and are reached only by the memory BIST. The count of cells committed
since the positions became valid saturates at 291.

The 2048x64 macro has a read access of 9.0 ns at the slow corner (from the
kit's Liberty view at a small load, an estimate), against 7.3 ns for the
1024x64 macro. Its output is registered beside the macro as in release 1.1,
and the eight-way bank select is registered in the next cycle. The read
register loads in every cycle, so no enable stands between the macro pins and
the register. Release 1.1 loaded it only after a read of its own macro, and
that enable cost about 0.13 ns. The bank select takes the register only in the
cycle after a read of its macro, so the function is unchanged. The collar's
compare register also samples the macro output directly.

With ideal clocks the path from ``A_CLK`` to the read register takes 9.0 ns,
9.45 ns with the 5% derate. The 0.3 ns uncertainty and the setup of the scan
flop that the layout puts there (0.33 ns) bring it to 10.08 ns, so it misses the
10 ns cycle by 0.08 ns before any wire load, unless the clocks are skewed. The same holds for the
collar's compare register. The layout therefore gives the eight macros' clock
pins a clock that arrives earlier than that of the registers beside them (see
the derivative's clock trunk). The registers must sit at the macro's output
pins. The paths into the macros start at registers beside them and can afford
the lost time, and the path from the read register to the bank-select register
holds only the AND-OR. ``A_DLY`` is tied high as in release 1.1. The write
priority, the single wait of a read and the read return of three cycles after
the request register (four after a wait) are unchanged, so the receive latency
table below keeps its 11 edges.

Merge and overwrite test
------------------------

The slot index has 9 bits, so a link is far behind when its position is more
than 512 positions behind A. The cursor skips a far link at that position, and
moves to it when it is the first link usable after every link of the group was
unusable. A link that rejoins the aligned set lies at most MAX_DELAY positions
behind, so it is always awaited.

A cell whose distance from the link's position, taken when the cursor locates
it, is 291 or more (``DB_SLOTS`` − 1) is treated as overwritten. The link is
skipped at that position without a read, and the skip is counted in the
group's counter of kind 7. A cell located at most 290 positions back is read.
It cannot be overwritten before the cursor has read word 6, because the link
must finish the cell that it is writing and then one whole further cell before
it writes into that slot again, which takes at least 848 cycles, against at
most 181 cycles for the seven reads (144 cycles with seven other groups in the
round robin, and the urgent reads of `Merge lag and differential delay`_). No cell is therefore read while it is
being overwritten, whatever MAX_DELAY and WATCHDOG are set to. Release 1.1
treated a cell as overwritten only from 146 positions back, so a cell 145
positions back could be read while it was overwritten.

Merge lag and differential delay of the derivative
--------------------------------------------------

The pipeline and the read port are those of release 1.1, so the longest merge
lag is 439 cycles (428 with the delivered two groups), well under one cell
time.

A fast link's cell at position A is overwritten when that link starts position
A + 292, and the cell is safe only while the fast link's position is at most
A + 290 when the cursor locates it. The cursor locates it, at the latest,
within the lag after the slowest link has completed A, when the slowest link is
writing A + 1. The largest tolerated differential delay is therefore 289 cells
(63.8 ms at E1 with 30 payload timeslots, 4,528 cells/s).

With the watchdog on, a cursor can also wait up to WATCHDOG cycles on a silent
link while the fast links go on writing, which takes ceil(WATCHDOG / cell time)
cells off the bound. The watchdog itself is unchanged: its reset value of 4096
cycles (41 µs) exceeds the longest gap between two word writes of a working E1
link (35.2 µs) and is below one E1 cell time (22,080 cycles), so at E1 the
bound is 288 cells (63.6 ms). A WATCHDOG of more than one cell time takes
further cells off, and MAX_DELAY must then be set lower by as many cells. At
the full framer-bus rate a cell lasts 848 cycles, and the reset value of
WATCHDOG takes 5 cells off, which leaves 284.

MAX_DELAY
---------

MAX_DELAY holds 9 bits (8:0) and resets to 272 (0x00000110), which is 60.1 ms at
E1, the derivative's rated differential delay. Its largest value is 288, the
bound with WATCHDOG at or below one cell time. A write of a value above 288
stores 288, and a read returns the stored value, so a write of 0x1FF reads back
0x120. Bits 31:9 are ignored on write and read 0. The hysteresis of release 1.1
is kept: a link leaves the aligned set after two rounds outside it and rejoins
only within MAX_DELAY − 2 cells.

One cell past the bound
-----------------------

A link whose distance from the slow end reads above MAX_DELAY in two rounds in
a row leaves the aligned set, as in release 1.1. A link that lies 289 whole
cells behind the other links of its group, with MAX_DELAY at its largest value
of 288, reads 289 or 290 in every round. It has LODS from the alignment
(LINK_STATUS bit 11 set, Rx defect LODS, Rx state unusable) and bits 20:12 of
its LINK_STATUS read its distance. If it is that late from the start, it never
joins the set, the far end never sends user cells on it, and the group carries
its cells on the other links with no cell lost. If it falls that far behind
while in the set, it leaves after two rounds, and the cursor skips it at the
position that it waited at and reads the other links from there. Their cells
at that position are at most 290 positions old, inside the overwrite test, so
none of them is overwritten and no cell is delivered corrupted. The cursor
then releases a backlog of up to 289 positions faster than the UTOPIA side
takes cells, and once the group has no space in the receive cell buffer
the further user cells are dropped whole and counted in the group's counter
of kind 5 (240 cells in the testbench's ``+test=delay``). The user
cells that the far end sent on the late link and that the cursor has not read
are lost. They include the cells still on the late link's line, up to its
delay, and those sent until the far end sees the link's Rx state. They are not
counted in the group's counter of kind 7, because the cursor passes an unusable
link without a count. The link rejoins when its distance reads MAX_DELAY − 2
(286) or less.

The same holds for every distance above MAX_DELAY, so no setting brings the
chip to read a cell while it is overwritten. Note that a delay that is not a
whole number of cells reads the next whole number in part of the rounds. A link
that is 288 cells and a fraction late therefore reads 288 and 289 in turn, and
it leaves as soon as two rounds in a row read 289, which depends on the phase
of the cells on the links.

Differential delay in LINK_STATUS
---------------------------------

Bits 31:24 of LINK_STATUS keep their release 1.1 meaning, the differential
delay in cells with 255 meaning 255 or more. Bits 20:12 hold the same distance
in 9 bits, with 511 meaning 511 or more, so the delays up to the bound read
exactly. Both fields read 0 for a link that is not a member or has no valid
position, and while the group has no candidate link. Bits 23:21 read 0.

IDCODE and CHIP_ID
------------------

The derivative's IDCODE is 0x1A1A9001: version 0x1, part number 0xA1A9,
manufacturer field 0x000 and bit 0 set. The version and manufacturer fields
follow the rules of release 1.1, and the part number is the next after that of
``ima_chip`` (0xA1A8). The derivative's own BSDL file carries the same value in
its IDCODE_REGISTER attribute. CHIP_ID in the register map reads 0x1A1A0002
(0x1A1A0001 in ``ima_chip``), so that software can tell the two apart before it
uses the wider MAX_DELAY and LINK_STATUS fields.

Receive latency of the derivative
---------------------------------

The receive pipeline is that of release 1.1, and the latency stays within 11
cycles, counted as in `Receive latency`_.

.. list-table:: Receive latency of the derivative
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - The last word
   * - 0
     - last byte captured in the framer input register
   * - 1
     - last byte copied into the ``clk`` domain
   * - 2
     - descrambled, delineation and ICP state updated
   * - 3
     - word 6 complete, write presented, link progress updated and urgent
       read requested
   * - 4
     - write registered at the delay-buffer pins, read request registered
   * - 5
     - written into the delay buffer, read issued after its wait
   * - 6
     - read sampled by the macro
   * - 7
     - read data registered beside the macro
   * - 8
     - eight-way bank select registered
   * - 9
     - high half registered at the receive cell buffer pins
   * - 10
     - high half written, low half registered at the pins
   * - 11
     - low half written, cell shown to the UTOPIA side

The read data from the upper pin channel travel about 2.5 mm to the receive
cell buffer in the south band (1.7 mm in ``ima_chip``). They cross that
distance in two register stages of one cycle each, from the read register to
the bank-select register (edge 7) and from the bank-select register through
the merge's tag compare to the receive cell buffer pins (edge 8). The first
stage holds only the eight-way AND-OR and the second a 15-bit compare, so each
stage leaves most of its 10 ns to the wire and its repeaters, and the
bank-select register can be placed anywhere along the route. No stage is
added, because the latency and the merge lag above rest on this pipeline. The
placed design's timing confirms it.

Memory BIST of the derivative
-----------------------------

The March C− runs over addresses 0 to 2,047 on port A, 10 x 2,048 = 20,480
cycles, then over 0 to 255 on port B of the two-port macros (2,560 cycles), so
the run step takes 23,040 cycles. The broadcast bus carries an 11-bit address,
and every collar of a 256-word macro ignores the addresses with any of bits
10:8 set. The 256-word macros therefore follow the March only over addresses 0
to 255 of each port A element, and all 12 macros run at once for one eighth of
each element (one quarter in ``ima_chip``). The other steps of the BIST
sequence and the fail bit mapping (bits 0 to 7 for ``u_delay_buffer[0..7]``,
8 to 11 as in release 1.1) are unchanged.

Spare cells
-----------

The core contains spare-cell groups for metal-only changes. The wrapper
``ima_spare_cells`` is instantiated once in the core as ``u_spare_cells`` and
holds ``GROUPS`` groups ``u_group[g].u_spare_group``, each an
``ima_spare_group``, so a cell of group 7 is named, for example,
``u_core.u_spare_cells.u_group[7].u_spare_group.u_nand2_0``.
Every kit cell in them carries the keep attribute, so synthesis keeps the
groups although their outputs are open.

.. list-table:: Cells of one spare group
   :header-rows: 1
   :widths: 22 26 52

   * - Instance
     - Cell
     - Connection
   * - ``u_tie_low``
     - sg13g2_tielo
     - drives every logic input and the flop's data input
   * - ``u_tie_high``
     - sg13g2_tiehi
     - drives the flop's ``RESET_B``
   * - ``u_nand2_0``, ``u_nand2_1``
     - sg13g2_nand2_1
     - inputs tied low, output open
   * - ``u_nor2_0``, ``u_nor2_1``
     - sg13g2_nor2_1
     - inputs tied low, output open
   * - ``u_inv_0``, ``u_inv_1``
     - sg13g2_inv_1
     - input tied low, output open
   * - ``u_mux2``
     - sg13g2_mux2_1
     - inputs and select tied low, output open
   * - ``u_buf``
     - sg13g2_buf_2
     - input tied low, output open
   * - ``u_flop``
     - sg13g2_dfrbpq_1
     - clocked by ``clk``, data input tied low, output open

A group has 9 spare cells and 2 tie cells. The number of groups is set by the
reach, not by a share of the logic: every standard cell must lie within 300 µm
of a group. The cells lie in the south and north bands (about 2,260 µm wide
and 840 µm tall) and, inside the 1,909 x 2,837 µm macro field, in the centre
channel (591 µm wide), the two 50 µm edge strips and the two pin channels. A
grid with points about 420 µm apart covers a band with 6 x 2 groups, 24 for
both bands. The centre channel is too wide for one column of groups and needs
two, and the strips and each half of the pin channels need groups of their own
beyond the 250 µm or so that the bands' groups reach into them. The first
estimate was 48 groups (432 spare cells, about 1.1% of the 40,672 logic cells
of release 1.1). The floorplan's spare-cell stage covers every row of the
derivative's core (the middle line of each row, off the macros and the trunk's
column). A greedy cover of those rows takes 62 groups, and the stage's local
search brings that to 49 groups within 292 µm. A group cannot stand exactly on
its point, because the grid's via stacks and the blockages move it by up to
13 µm, and the reach of the placed groups was measured on the derivative's
floorplan for several counts:

.. list-table:: Reach of the placed spare groups, derivative's floorplan
   :header-rows: 1
   :widths: 30 35 35

   * - ``GROUPS``
     - spare and tie cells
     - farthest row point
   * - 52
     - 572
     - 299.4 µm
   * - 56
     - 616
     - 299.4 µm
   * - 60
     - 660
     - 294.1 µm
   * - 65
     - 715
     - 292.7 µm

``GROUPS`` is 65, the count that leaves the reach at least 7 µm inside the
300 µm limit, so that the placement changes of closure cannot push a row out of
reach. The groups hold 585 spare cells and 130 tie cells, 1.5% of the
derivative's 39,762 logic cells from its synthesis. The finished layout is
checked for the 300 µm reach at every standard cell.

The spare flop is the kit's ``sg13g2_dfrbpq_1``, the flop that the layout
flow's scan swap replaces by its scan twin ``sg13g2_sdfrbpq_1``, so the spare
flops are swapped and stitched onto the scan chains like every other core
register. Its clock is the core clock ``clk`` at the core's input, the same net
that clocks the ungated core registers, so it is on the clock tree and shifts
in test mode. Its data input stays tied, and a metal-only change rewires only
its data input and output. The logic cells' outputs are open, and their tied
inputs give each a fixed output level.

A spare cell goes into a span of its row that no via stack of the grid
crosses, because a stack takes the Metal2 to Metal4 tracks above it. In the
east strip beside the macros a VDD and a VSS stack cross every row and leave at
most 12.24 µm clear, and the scan flop is 16.8 µm wide, so the flops of the six
groups there stand at the end of the row with 4.55 µm of their width under the
VSS stack. The strip needs its own groups for the reach. The pins of every
spare cell are checked on the finished layout by a trial route that wires
each spare logic input and the flop's data input to an open output of its
group, in a scratch session that writes nothing back. The hand-off views hold
the spare-cell list (group, instance, master, place, orientation and the tie
of each input), which a metal-only change reads.

RTL freeze of the derivative
----------------------------

The derivative's RTL is frozen at commit cab7254, the patches 10 to 35 of
``long_delay/src`` on release 1.1's RTL. Its first full pass called for no
RTL change. At the freeze the synthesis gives 39,762 logic cells by its own
rule, which leaves out buffers, tie cells, pads and macros, and 1.045 mm² of
standard cells with every flop counted as its scan twin. Of the 715
spare-group instances 520 are in that count, because each group's buffer and
two tie cells fall under the rule's exclusions, so the design without its
spare groups has 39,242 logic cells. With the macros' 4.268 mm² the core at 52% and
2:1 is 2,260.32 x 4,520.88 µm and the die 3,070 x 5,330 µm (16.36 mm²), and
the placed core is 52.6% full. A later change to the derivative's RTL needs a
reason from a report, a review or a failing test.

Cell count by unit
~~~~~~~~~~~~~~~~~~

Every count of the derivative and of the releases is taken on the synthesized
netlist by the synthesis' own rule, so that no cell added by the layout
enters it, and the spare groups are counted apart. A cell belongs to the unit
under ``u_core`` whose name it carries, and a cell with a generated name to
the unit of its named output net or else of the cells that it drives. The
chip top is everything outside ``u_core``. ``scripts/cell_count.py``
generates the table from the synthesized netlists of release 1.0 (1199be7),
release 1.1 (a1b303b) and the derivative at its freeze.

.. list-table:: Logic cells by unit, synthesized netlists
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Release 1.0
     - Release 1.1
     - Derivative
     - Change from 1.1
   * - ``u_counters``
     - 2,365
     - 2,447
     - 2,466
     - +0.8%
   * - ``u_delay_buffer``
     - 6,537
     - 6,579
     - 4,836
     - −26.5%
   * - ``u_framer_if``
     - 102
     - 103
     - 104
     - +1.0%
   * - ``u_link_ctrl``
     - 1,265
     - 1,280
     - 1,275
     - −0.4%
   * - ``u_mbist``
     - 277
     - 272
     - 298
     - +9.6%
   * - ``u_merge``
     - 4,438
     - 4,623
     - 4,765
     - +3.1%
   * - ``u_rx_link``
     - 5,529
     - 5,642
     - 5,574
     - −1.2%
   * - ``u_rx_queue``
     - 3,512
     - 3,507
     - 3,518
     - +0.3%
   * - ``u_spi``
     - 1,056
     - 1,047
     - 1,180
     - +12.7%
   * - ``u_tx_link``
     - 5,999
     - 5,961
     - 6,027
     - +1.1%
   * - ``u_tx_queue``
     - 4,593
     - 4,595
     - 4,575
     - −0.4%
   * - ``u_tx_sched``
     - 2,629
     - 2,625
     - 2,627
     - +0.1%
   * - ``u_utopia_rx``
     - 657
     - 655
     - 660
     - +0.8%
   * - ``u_utopia_tx``
     - 415
     - 430
     - 429
     - −0.2%
   * - chip top
     - 915
     - 894
     - 908
     - +1.6%
   * - logic cells
     - 40,289
     - 40,660
     - 39,242
     - −3.5%
   * - spare-group cells in the count
     - 0
     - 0
     - 520
     - 

Four units differ from release 1.1 by more than 2%. The delay buffers lose
1,743 cells, because their read register now loads in every cycle, so each of
its 8 × 64 bits loses its enable multiplexer and the per-macro decode of the
access goes (−1,762), while the 11-bit addresses add 116. The SPI block gains
133 with the 9-bit MAX_DELAY register, its clamp and its read-back. The MBIST
controller gains 26 with its March over 2,048 addresses, and the merge gains
142 with the wider slot fields and the 9-bit delay of its alignment. Units that
no patch touches move by up to 2.5% between syntheses, and the small UTOPIA
units by up to 5%, so a difference of that size in one unit says little on its
own.

The floorplan section's first netlist (40,628 cells) is release 1.1's RTL with
the 2048x64 wrapper alone. Adding the derivative's patches one at a time gives
+311 for the 11-bit addresses, +162 for the 9-bit MAX_DELAY, −66 for the merge
overwrite, −1,653 for the read register, −26 for the MBIST over 2,048
addresses, −120 for IDCODE and CHIP_ID and +526 for the spare groups, which
ends at the freeze's 39,762. Release 1.0's plan figure of 42,156 counts every
cell of an earlier RTL, buffers, ties, pads and macros included, and is not on
this basis.

The seven repairs of release 1.1 (``eco/60`` to ``eco/66``), which the
derivative shares, change the counts as below. The transmit engine keeps each
link's ICP contents and, per group, those of the last ICP cell taken, and the
transmit cell buffer keeps an order list of 16 slots for each group. Release
1.1 grows from 40,660 to 43,689 logic cells and the derivative from 39,242 to
41,954 (520 spare-group cells apart).

.. list-table:: Units that the repairs change by more than 2%
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Release 1.1
     - Repaired
     - Derivative
     - Repaired
   * - ``u_link_ctrl``
     - 1,280
     - 962
     - 1,275
     - 933
   * - ``u_rx_queue``
     - 3,507
     - 3,754
     - 3,518
     - 3,675
   * - ``u_tx_link``
     - 5,961
     - 7,699
     - 6,027
     - 7,597
   * - ``u_tx_queue``
     - 4,595
     - 5,733
     - 4,575
     - 5,635
   * - ``u_utopia_tx``
     - 430
     - 469
     - 429
     - 516
   * - logic cells
     - 40,660
     - 43,689
     - 39,242
     - 41,954

Floorplan of the derivative
---------------------------

The derivative keeps the floorplan of ``ima_chip``: two columns of four delay
buffers in the middle of the core, the receive band to the south, the transmit
band to the north, and the pads on the edges and in the order of release 1.1.
The 2048x64 macro (784.48 × 626.70 µm) is as wide as the 1024x64 and nearly
twice as tall, so the field grows in height only, and the core is now set by
its area and no longer by the field.

.. list-table:: Core and die
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``ima_chip``
     - Derivative
     - Source
   * - logic cells after synthesis (spare cells apart)
     - 40,289
     - 39,242
     - synthesis
   * - spare-group instances (of them logic cells)
     - 0
     - 715 (520)
     - synthesis
   * - standard-cell area (flops as scan flops)
     - 1.015 mm²
     - 1.045 mm²
     - floorplan stage
   * - macro area (12 macros)
     - 2.447 mm²
     - 4.268 mm²
     - kit LEF sizes
   * - core area at 52%
     - 6.66 mm²
     - 10.22 mm²
     - derived
   * - core width × height
     - 1,909 × 3,489 µm
     - 2,260 × 4,521 µm
     - floorplan stage
   * - die width × height
     - 2,710 × 4,290 µm
     - 3,070 × 5,330 µm
     - floorplan stage
   * - die area
     - 11.63 mm²
     - 16.36 mm²
     - derived

The standard-cell area is measured by the floorplan stage on the derivative's
synthesized netlist with the 715 spare-cell instances of 65 groups. At 52% the core area is (1.045 + 4.268) / 0.52 = 10.22 mm², and
at 2:1 the core is 2,260.32 µm wide (on the 0.48 µm site), which is 351 µm
wider than the field of 1,908.96 µm. The aspect ratio is
therefore the full 2:1, where ``ima_chip`` had 1.83. The die adds 400 µm a side as in ``ima_chip`` and is rounded up to 10 µm.
The east edge needs 3,840 µm of die edge with the pad-ring offsets and
fillers, far below the die height of 5,330 µm. The die is 16.36 mm², and the
plan's estimate was 16.3 mm².

The repaired RTL (``eco/60`` to ``eco/66``) keeps release 2.0's core and die,
so the die stays within the specification's 16.4 mm². Its 1.116 mm² of
standard cells fill that core to 52.7% at the floorplan, where sized anew at
52% it would need 16.5 mm² of die.

.. list-table:: Derived sizes
   :header-rows: 1
   :widths: 36 18 18 28

   * - Size
     - ``ima_chip``
     - Derivative
     - Derivation
   * - edge strips (west and east)
     - 50 µm
     - 50 µm
     - pad-side buses, unchanged
   * - centre channel
     - 240 µm
     - 591.36 µm
     - core width − 2 strips − 2 macro widths
   * - pin channels (two)
     - 150 µm
     - 150 µm
     - registers, bank select and hold buffers of four macros
   * - gap between back-to-back rows
     - 30 µm
     - 30 µm
     - unchanged
   * - delay-buffer field height
     - 1,675.84 µm
     - 2,836.80 µm
     - 4 × 626.70 + 2 × 150 + 30
   * - south and north bands
     - 906.6 µm
     - 842.0 µm
     - (core height − field height) / 2
   * - keep-out around each macro
     - 15 µm
     - 15 µm
     - unchanged

The field is 2,836.80 µm tall, 1,161 µm taller than in ``ima_chip``, while the
bands lose 65 µm each, because the core's height grows less than the field's.

Centre channel
~~~~~~~~~~~~~~

The 351 µm that the core has beyond the field go to the centre channel, which
grows from 240 to 591 µm, and the edge strips stay at 50 µm. The choice follows
from where ``ima_chip`` ran short of routing. In its layout, the global route
left 16,198 of its 16,826 overflowing tracks on upright edges of the centre
channel between the two pin channels, where the read data of eight macros, the
bank select, the write bus to both pin channels and the clock trunk meet
(the run record "Closure by class", sections "Global routing at the pin-channel
mouths" and "The new freeze with the feed and the mesh"). At 200 µm that
channel had detoured read-data nets to five times their pin box, and 240 µm
was the fix. The derivative keeps all of that traffic and runs it 1,161 µm
farther, with one more pin channel's distance between the receive band and the
upper pin channel (about 2.5 mm of read data to the receive cell buffer), so
its repeaters, hold buffers and the delineation's write registers, which the
placer put in that channel in ``ima_chip``, need rows there.

The edge strips carry only the pad-side buses, one wire and one boundary-scan
cell a pad. With the pads spread over the taller edges, more of them face the
field instead of a band: 16 signal pads on the west (14 in ``ima_chip``) and 22
on the east (17). A 50 µm strip has about 100 upright tracks on each of Metal2
and Metal4, so its buses use less than a quarter of it, and the strips never
showed in the overflow of ``ima_chip``.

Both ways of spending the width were taken to global routing from a first
netlist (release 1.1's RTL with the 2048x64 wrapper, 40,628 cells, no spare
cells, core 2,261 µm wide), with the same scripts but for the strip width in
the macro placement:

.. list-table:: Extra width in the centre channel or in the edge strips, first netlist, global route
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Centre channel 592 µm, strips 50 µm
     - Centre channel 240 µm, strips 226 µm
   * - overflow after global routing
     - 9 tracks on 9 edges
     - 14,435 tracks on 7,100 edges, 974 edges short
   * - setup after global-route repair, func, slow
     - −0.344 ns
     - −1.009 ns
   * - hold after global-route repair, func, slow
     - +0.100 ns
     - −1.077 ns
   * - utilization after placement
     - 52.8%
     - 52.7%

In both layouts the worst setup paths are the read data of the delay buffers
(the macros' read access is 9.0 ns at the slow corner), which the clock
structure and the RTL address, so the difference in setup is that of the
routes. The wider strips leave the centre channel at 240 µm for a field that
is 1,161 µm taller, and its overflow returns.

Pads
~~~~

Every pad keeps its edge and its place in the order of release 1.1, and the
pads of each edge are spread with equal gaps between themselves and the two
corner spans of 320 µm. For n pads of 80 µm on an edge of length L the pitch
is 80 + (L − 640 − 80 n) / (n + 1) µm, rounded down to the micron by the pad
sites.

.. list-table:: Pad pitch
   :header-rows: 1
   :widths: 25 15 30 30

   * - Edge
     - Pads
     - ``ima_chip``
     - Derivative
   * - west
     - 32
     - 113 µm
     - 144 µm
   * - east
     - 39
     - 93 µm
     - 119 µm
   * - north
     - 8
     - 
     - 278 µm
   * - south
     - 13
     - 
     - 179 µm

``clk`` stays in the middle of the south edge (pad centre at x = 1,533 µm),
below the middle of the centre channel (x = 1,535 µm). ``fr_clk`` and
``utp_clk`` face the field near its middle, as before.

Power grid of the derivative
----------------------------

The grid is that of ``ima_chip``: the core ring on TopMetal1 and TopMetal2, one
feed of two straps from each of the 12 core supply pads, the 20 µm mesh at a
100 µm pitch on both top metals, via stacks of 24 cuts from the rails to
TopMetal1, and Metal5 straps (6 µm at a 40 µm pitch) across the Metal4 supply
pins of every macro. The pattern is again placed from the macro columns, with
a VDD strap on the middle of the centre channel under the clock trunk. What
changes is its extent:

- each delay buffer gets 31 Metal5 straps across its ``VDD!``, ``VDDARRAY!``
  and ``VSS!`` pins (15 VDD, 16 VSS), against 17 on the 1024x64;
- the centre channel's 561 µm of rows lie under 11 stack columns (6 VSS and
  5 VDD) against 5 on the 240 µm channel, and no row end is more than 30 µm
  from a VSS stack;
- the VDD strap next to each edge strip now covers the strip's rows (the west
  strip, which had no VDD stack in ``ima_chip``, and the east strip), and the
  8 µm VSS strap of the east strip keeps its place 9 µm east of it.

Power at the power virus
~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are estimates. They scale the analysis of release 1.1 at the
BIST workload (104.1 mW, of which 48.75 mW in the macros, 44.36 mW of it in the
eight delay buffers, and 23.06 mW in the pads, which the drop leaves out) by
the macros' internal power in the slow-corner Liberty views. March C− makes
five writes and five reads of every address, so the energy of a delay-buffer
access is the mean of the two.

.. list-table:: Energy of one access, slow corner Liberty (``A_CLK`` and ``A_BIST_CLK`` alike)
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - Macro
     - Write
     - Read
     - Mean
     - Leakage
   * - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 86.23 pJ
     - 68.04 pJ
     - 77.13 pJ
     - 5.2 µW
   * - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - 121.26 pJ
     - 92.26 pJ
     - 106.76 pJ
     - 10.5 µW

The 2048x64 thus draws 1.38 times the energy of the 1024x64 for each access,
not twice. At the release's activity a delay buffer takes 5.54 × 1.38 =
7.67 mW, and the eight take 61.4 mW, 17.1 mW more than in ``ima_chip``. The
four 256-word macros run for one eighth of each March element of port A,
against one quarter, so their average over the whole test falls from 4.39 to
about 2.2 mW, while inside the window in which all 12 macros run they draw
their full 17.6 mW, four times their average in ``ima_chip``. The logic and
the clock tree are taken as in ``ima_chip`` (32.3 mW), since the test and
the registers do not change and the longer trunk adds only a few stages.

.. list-table:: Power of concurrent BIST, slow corner (estimate)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - ``ima_chip``, whole test
     - Derivative, whole test
     - Derivative, all 12 running
   * - delay buffers
     - 44.4 mW
     - 61.4 mW
     - 61.4 mW
   * - 256-word macros
     - 4.4 mW
     - 2.2 mW
     - 17.6 mW
   * - logic and clock
     - 32.3 mW
     - 32.3 mW
     - 32.3 mW
   * - core total (the drop's load)
     - 81.0 mW
     - 95.9 mW
     - 111.3 mW
   * - pads
     - 23.1 mW
     - 23.1 mW
     - 23.1 mW

The core draws up to 111 mW, about 103 mA at 1.08 V, against 75 mA in
``ima_chip``. Static drop grows with the current and with the length of the
mesh between the pads and the field, which is 30% longer. From the 0.226% of
``ima_chip`` (VSS) that gives about 0.226% × 1.37 × 1.30 = 0.40% at the
simulated power, an estimate well inside the limit of 1.6% per rail.

The power virus of the sign-off is the first of the five stretches of the
BIST run in which all 12 macros run, the up w0 element, in which every macro
writes in every cycle. In the read-write elements' stretches (512 and 768
cycles) the macros draw about 19% less, and power and drop over each of them
lie below the first stretch's at every level (``runs/power_virus.rst``).

Clock trunk of the derivative
-----------------------------

The derivative keeps the trunk of release 1.1 in the centre channel, with
stations in the middle of the south band, in each pin channel and in the middle
of the north band, on the same 0.8 µm wide Metal4 at 0.8 µm spacing. The core
is 1,034 µm taller, so the segments between the stations are longer. They are
about 1,120 µm from the south station to the lower pin channel, 1,430 µm between
the pin channels and 1,120 µm from the upper pin channel to the north station.
Each segment keeps one stage. Over 1.4 mm of the trunk's wire the Elmore delay
is about 0.03 ns, while a stage costs about 0.2 ns, so stations placed closer
together would add delay rather than remove it.

Every station is one ``sg13g2_inv_16``. Into a segment's load it is 0.04 to
0.05 ns faster than ``sg13g2_buf_16``, and 0.08 ns faster into its tap alone.
Two buffers in parallel on one net would be faster still, but the timing
repair of the flow refuses a net with two drivers. Because the stations invert,
the tap of the south station and of the upper pin channel is an
``sg13g2_inv_16`` and the other taps are ``sg13g2_buf_16``, so that every tap
net carries ``clk`` in its own sense. The north station drives two taps at the
quarter points of the north band, over 565 µm of the trunk's wire on each side.
The north band's trees then reach about 985 µm instead of the 1.55 mm from the
middle of the band. Every clock load connects to the tap nearest to it in y,
and in the north band to the nearer of the two taps in x. The tree builder,
its skew bound and the chains that delay the early taps to the latest one are as
in release 1.1. Before the chains are sized, the tree stage gives the trunk's
nets the wire figures of the budget below, as a star from each station to its
loads. The placement estimate prices them as Metal4 of the minimum width, which
on the derivative put 0.55 ns too much between the south and the north station,
and the chains then delayed the south band by that much more than the north
band. A tap that is less than 0.2 ns early gets no chain, because the chain's
first two cells alone add about 0.4 ns.

A chain runs from its station up the channel, and its last cell drives the
whole tap or feeder net to the tree or to the macro drivers. That cell is the
chain's ``sg13g2_buf_16``, and the ``sg13g2_buf_4`` and the ``sg13g2_buf_2``
delay cells go ahead of it. With a delay cell last, the first full pass drove
the upper macro feeder (about 230 fF) at 0.7 ns of slew, and the read paths of
the delay buffers moved by up to 0.07 ns from one layout to the next.

In shift and in BIST the framer clock multiplexer passes ``clk``. The tree
builder hangs its ``clk`` input on a leaf of the lower pin channel's tap, so
that the framer's registers line up with the rest in those modes. The framer's
input registers then capture pins that the tester drives against ``clk`` at
its port with all of that latency, and the hold cells that make up for it at
the fast corner cost about 2.7 times their delay at the slow corner, out of
the func budget of the same inputs. The multiplexer's ``clk`` input is
therefore fed from the output of the lower channel's tap driver, above the
tap's chain and tree, through one ``sg13g2_buf_8`` beside the driver. The
framer's registers are then ahead of the other registers in shift and BIST by
the delay of the tap's chain and of part of its tree, and the timing repair
mends the hold of the paths from them.

Delay-buffer clocks
-------------------

The read data of a 2048x64 delay buffer leave 9.0 ns after its clock at the slow
corner, against 7.3 ns for the 1024x64 macro, and the registers beside the
macros that capture them lack up to 0.46 ns at 10 ns. The clock pins of the
eight delay buffers (``A_CLK`` and ``A_BIST_CLK`` on one net) are therefore
taken off the leaf trees. In each pin channel the trunk net feeds a macro
station (``sg13g2_inv_16``) beside the channel's station, and it drives one
cell in the channel at the clock pins of each facing pair of macros, west and
east, over 694 µm of the trunk's wire. The cell is an ``sg13g2_inv_16`` in the
lower channel and an ``sg13g2_buf_16`` in the upper one, which has passed one
station more. The clock tree stage then delays each channel's feeder by a chain
so that the macros' mean clock arrival lies 1.0 ns ahead of the latest tap, at
which the leaf trees end. The read paths gain that 1.0 ns. The paths into the
macros start from registers on the leaf trees and lose it, and hold into the
macros gains it. The insertion check covers these clock pins like every other.

Budget
------

The budget below is computed by ``scripts/clock_budget.py`` from the kit's
slow-corner Liberty (1.08 V, 125 °C), following the rising edge at the pad
through every stage. The trunk's wire has 0.158 Ω/µm and 0.172 fF/µm. These
figures are the flow's Metal4 resistance scaled to the 0.8 µm width and its
Metal4 capacitance with the plate capacitance of the extra width added, with no
credit taken for the double spacing. The tree's wire has the flow's clock wire
figures of 2.486 Ω/µm and 0.145 fF/µm. Each stage is the cell delay into the
whole load of its net plus the Elmore delay of its wire. The tree is modelled
as an H-tree of ``sg13g2_buf_16`` over the reach of the tap, with a repeater on
every arm longer than 300 µm, followed by levels of fanout 8 down to
``sg13g2_buf_4`` cells that drive eight flops each. The sink counts below each
tap are those of release 1.0's tree builder. A clock gate or a clock
multiplexer takes the place of one buffer of its branch and is counted as the
difference.

.. list-table:: Clock latency budget to the north band, slow corner
   :header-rows: 1
   :widths: 42 18 22 18

   * - Segment
     - Length
     - Cells
     - Budget
   * - ``clk`` pad to the south station
     - 506 µm
     - ``sg13g2_IOPadIn``
     - 0.469 ns
   * - south station to lower pin channel
     - 1,120 µm
     - ``sg13g2_inv_16``
     - 0.248 ns
   * - lower to upper pin channel
     - 1,430 µm
     - ``sg13g2_inv_16``
     - 0.238 ns
   * - upper pin channel to north station
     - 1,120 µm
     - ``sg13g2_inv_16``
     - 0.213 ns
   * - north station to the west and east taps
     - 565 µm
     - ``sg13g2_inv_16``
     - 0.149 ns
   * - tap
     -
     - ``sg13g2_buf_16``
     - 0.143 ns
   * - tree below the tap, 8 levels
     - up to 985 µm
     - ``sg13g2_buf_16`` to ``sg13g2_buf_4``
     - 1.308 ns
   * - clock gate or clock multiplexer
     -
     - ``sg13g2_slgcp_1``, ``sg13g2_mux2_2``
     - 0.307 ns
   * - total
     - 3,670 µm of trunk
     -
     - 3.075 ns

With the 5% late derate the north band comes to 3.229 ns, which leaves 0.271 ns
against the specification's 3.5 ns limit. The north band is the latest tap, and
the chains ahead of the early taps bring the other trees to its latency.

.. list-table:: Budget at each tap and at the delay buffers, slow corner, with the 5% late derate
   :header-rows: 1
   :widths: 40 20 16 24

   * - Clock pins
     - Reach
     - Sinks
     - Budget
   * - south band
     - 1,550 µm
     - 3,416
     - 2.615 ns
   * - lower pin channel
     - 1,206 µm
     - 2,400
     - 2.834 ns
   * - upper pin channel
     - 1,206 µm
     - 967
     - 2.967 ns
   * - north band, each of two taps
     - 985 µm
     - 2,190
     - 3.229 ns
   * - delay buffers, lower pin channel, before the chain
     - 694 µm
     - 8
     - 1.236 ns
   * - delay buffers, upper pin channel, before the chain
     - 694 µm
     - 8
     - 1.538 ns

After their chains the delay buffers' clock pins come to about 2.2 ns, 1.0 ns
ahead of the north band.

The same model on release 1.0's trunk and lengths gives 3.427 ns with the
derate, and the finished layout of release 1.0 (43500fc) measures 2.721 ns to
3.215 ns in every mode at the slow corner. Without the derate the model comes
within 0.05 ns of the measured arrivals, which include it, so the budget is high
by about 0.2 ns.

.. list-table:: Model against release 1.0's finished layout (43500fc, ``func``, slow corner)
   :header-rows: 1
   :widths: 46 27 27

   * - Arrival of the rising ``clk`` edge
     - Model, no derate
     - Measured, with derate
   * - input of the south station
     - 0.450 ns
     - 0.458 ns
   * - output of the north tap
     - 1.346 ns
     - 1.299 ns
   * - latest clock pin
     - 3.264 ns
     - 3.215 ns

Release 1.0's trunk of one ``sg13g2_buf_16`` a station and one north tap would
come to 3.593 ns with the derate on the derivative's lengths, over the limit.
Inverting stations alone give 3.415 ns, and the two north taps alone give
3.343 ns, so the derivative needs both to keep 0.2 ns of margin.

The budget's figures are estimates from the Liberty tables, the flow's wire
figures and a modelled tree, made before the derivative's first layout. The
clock insertion check measured the finished layout of the first full pass at
every clock pin of ``clk`` in every mode at the slow corner: 2.102 to
3.192 ns, the latest at a delay buffer's read register in the upper pin
channel, which is inside the budget's 3.229 ns and 0.308 ns inside the
limit. With every chain ending on its strong buffer, release 2.0 measures
1.688 to 3.064 ns, the latest in the transmit scheduler.
