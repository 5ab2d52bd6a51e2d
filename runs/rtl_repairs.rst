RTL repairs of release 1.1 and the derivative
=============================================

Simulation at the chip's pins found seven faults that release 1.1 and the
derivative share. Each is mended by a patch in ``eco/``, which the derivative
takes with the rest of release 1.1's patches, and each has a bench check,
written from the specification and the fault's rule, that fails on release
1.1's RTL as released (commit fbea760) and passes with the patch. The bench
checks are patches of their own (``eco/86`` to ``eco/91``), and two own
checks build the bench apart: ``make groups`` at eight groups and ``make
power-up`` with a power-up value in a port B collar, which the sign-off's
bench, placed with the chip's defaults and seen only at the pins, can't
hold. Both levels were
laid out anew with the repaired RTL (``runs/full_signoff.rst``, run 8).

The failing lines below come from Verilator builds of the bench on release
1.1's sources with and without the patches, run one at a time on a shared
machine.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - fault and patch
     - cause
     - mend
     - check, release 1.1 as released against the mend
   * - ICP state and frame length codes (``eco/60``)
     - the ICP cell carried the frame length code 3 (M = 256 in IMA 1.1)
       and state codes of the chip's own (group 0 to 7, link 0 to 3)
     - the codes of IMA 1.1: frame length code 2, group states 0, 1, 2 to 6,
       7, 8 and 9, link states 0, 1 to 5, 6 and 7; received codes 1 to 5 are
       unusable and 2 to 6 config-aborted; GROUP_STATUS still reads 15 for a
       group that is not configured
     - every run with a group checks octet 7 and the states at the lines and
       in LINK_STATUS and GROUP_STATUS: ``LINE ERROR link 0: frame length code
       3`` and ``CHECK FAILED group 0 operational in state 7``; all runs pass
       with the mend
   * - ICP contents without a new SCCI (``eco/61``)
     - link information was built byte by byte from the live state after the
       SCCI byte had gone out, and the SCCI stepped on state changes, not on
       the announced set latched at the frame start
     - each ICP cell takes the SCCI, IMA ID, group state and all eight link
       information bytes at its first byte; per group the transmit engine
       keeps the contents of the last ICP cell taken, and the SCCI steps by
       one exactly when a new cell's contents differ from them
     - every run: a group's ICP cells, in the order they leave, must carry
       the previous SCCI plus one when octets 12 to 49 change and the same
       SCCI otherwise. ``queue`` ends with an alarm that rises between the
       SCCI byte and the link information. Release 1.1: ``ima id 41: octet 19
       changed from 48 to 68 with scci 10 after 10`` (``stuff``) and
       ``ima id 40: octet 18 changed from 6c to 65 with scci 9 after 9``
       (``queue``); a first mend that stepped once per state change failed
       with steps of two (``octet 13 changed from 12 to 72 with scci 7 after
       5``); the mend passes all runs
   * - a link removed and added again within a frame (``eco/62``)
     - the scheduler's latched announced sets kept a link whose enable was
       cleared
     - a link whose enable is cleared or whose group changes leaves both
       latched sets of its group at once
     - the ``registers`` run goes on from a new power-up with link 1 of a
       three-link group removed and its enable set again 0 and 3,000 cycles
       after it was cleared (the bench may have at most 12 runs): with only the codes mended, ``LINE ERROR link 1: user
       cell before an icp cell announced the link again``, 285 cells out of
       transmit order and 583 cells lost; with the mend no early user cell
       and only cells that link 1 carried around its removal lost
   * - port B collar without reset (``eco/63``)
     - the collars' bus copies had no reset, and the port B collars run on
       ``utp_clk``, which may start after ``rst_n``
     - every collar's bus copy is reset by ``rst_n``; the port B collars
       through a reset synchronizer of their own on the port B clock, which
       neither the BIST hold nor the interface reset asserts
     - ``make power-up`` builds the bench with ``tb/ima_tb_power_up.sv``,
       which gives the receive cell buffer's port B collar a power-up bus
       copy that writes word 5; its ``bist`` run stops ``utp_clk`` through
       ``rst_n`` and starts it with 8 cells buffered: ``BOARD ERROR group 0 cell 313: byte 17 is
       ff, expected b5`` on release 1.1, every cell intact with the mend
   * - counter events lost at the interface reset (``eco/64``)
     - the event registers of cells moved, cells taken and short cells were
       cleared by the UTOPIA interface reset before the counter engine took
       them
     - the event registers are under the functional reset; cells taken and
       short cells cross as toggles that only the functional reset clears
     - ``resets`` writes CONTROL bit 0 at 142 offsets over a cell period:
       ``CHECK FAILED group 0 moved cell counter 748, 749 user cells sent on
       link 0`` on release 1.1, 749 and 749 with the mend
   * - merge order after every link was unusable (``eco/65``)
     - state SYNC of the cursor took the position of the first link to
       become usable also when it lay behind the positions delivered
     - after the group's first synchronization the cursor keeps its
       position when that link is at or behind it, and skips the link's
       cells there
     - ``links`` stops link 0 for four watchdog periods and then link 1:
       ``BOARD ERROR group 0: cell 1139 again or out of order, 1218
       expected`` (23 cells) on release 1.1, none with the mend
   * - shares that depend on ``NUM_GROUPS`` (``eco/66``)
     - static transmit shares of floor(18 / ``NUM_GROUPS``) slots and a
       receive reservation of floor(18 / (2 × ``NUM_GROUPS``)), and two
       transmit queue slots reserved also for groups without links
     - both cell buffers share their 18 slots; on receive a group reserves
       one slot more than its links, on transmit every group reserves one
       slot and holds at most 9; a group without links reserves no transmit queue
       slot
     - ``make groups`` builds the bench at eight groups: ``workload`` reads
       491 cells per 100,000 cycles and ``reserve`` loses 270 cells of group
       1 (268 full drops) on release 1.1; 910 and none with the mend

What the checks leave open
--------------------------

- The run ``rate`` at eight groups (all eight links in group 0, full rate,
  then an offer paced to 890 cells per 100,000 cycles) passes on release 1.1
  as released too, at 922 to 927 cells, so the failing check for the
  transmit shares is ``workload`` built at eight groups.
- A stuff cell repeats its own link's ICP cell. When another link of the
  group has taken an ICP cell with new contents in between, the stuff cell
  carries the older SCCI. The bench checks each stuff cell against its
  link's ICP cell, and that check was never seen to fail, since no run
  brings a change between an ICP cell and its stuff cell.
- The interface-reset sweep checks the counters of kind 2 and 3. Kind 1
  and kind 8 are printed and not checked, because the pins do not tell
  whether a cell cut by the pulse counts.
- The power-up value of the port B collar is forced into the bus copy by
  its path, in a build of the bench of its own, since two-state simulation
  starts every register at zero; the rest of that check is at the pins.
  The sign-off's ``bist`` run starts ``utp_clk`` late without it, which
  passes with and without the repair.

Three more repairs and the clock insertion
------------------------------------------

Simulation at the pins of release 1.1 with the urgent read (commit dac4942)
found three more faults that both levels share, and release 1.1's layout of
run 9 missed the clock insertion limit. The patches ``eco/68`` to ``eco/70``
mend the RTL, and the bench runs ``tx_clav``, ``restart`` and ``tx_lag``
(``eco/92`` to ``eco/94``), built at eight groups by ``make groups`` and
``make ld-groups``, check them. Each run was seen to fail on the sources
without the RTL patch and to pass with it, at both levels, in Verilator
builds at eight groups (commits 51e40a4, 69fc249, 59d389f for the patches,
ca56461 for the runs).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - fault and patch
     - cause
     - mend
     - check, before against after
   * - a cell sent after ``utp_tx_clav`` = 1 refused, with more than two
       groups built (``eco/68``)
     - the answer for a group left out a cell that another group started at
       the polling edge or the edge before, and a high answer kept no room,
       so another group's cell could take the last shared slot; a start that
       cut a cell short was judged with that cell still counted
     - a high answer to a group that has used its reserved slot records a
       claim, which its next accepted start consumes; the free slots cover
       every reservation and claim at every edge; the answer counts the
       starts on their way to the buffer; a start that cuts a cell short
       takes over its slot
     - ``tx_clav``: 41 of 1,215 cells sent after a high answer lost (groups
       0 to 3: 5, 7, 10 and 19), counter 2 of groups 2 and 3 short; none of
       1,229 lost with the patch
   * - a far end that starts again thousands of positions behind after every
       link of its group was unusable (``eco/69``)
     - in SYNC the cursor kept its position for any link up to 16,384
       positions behind and stepped to it one position at a time, three
       cycles a link, while the delay buffers overwrote the link's cells
     - the position is kept only for a link no further behind than LOCATE's
       far bound (256 positions, 512 in the derivative, from the width of
       the slot index); a link further back moves the cursor to it
     - ``restart``: 60 cells lost as full drops (65 in the derivative), the
       first cell 940; none with the patch. ``links`` still checks a link
       that returns about 100 positions behind (no cell out of order)
   * - a transmit link four positions behind another of its group misses a
       position (``eco/70``)
     - a member whose queue of four assigned positions was full got no entry
       and was dropped from the assignment all the same
     - a position is assigned only when every link of the group has room;
       a link that asks meanwhile gets an idle cell, which takes no position
     - ``tx_lag``: cell 1128 again, frames of 127 cells on links 2 and 6 and
       274 cells out of transmit order; every frame 128 cells and none lost
       with the patch
   * - ``clk`` insertion 3.506 ns at 55 pins (release 1.1, run 9)
     - each tap's delay chain was built from its tap buffer down, so a
       ``sg13g2_buf_2`` drove the whole south tap net and its leaf buffers
       (0.48 ns on that net alone)
     - the stage ``cts_chain`` after the tree ends each chain on its
       ``sg13g2_buf_4`` and ``sg13g2_buf_16`` and evens the taps at their
       heads, at a target of at most 3.3 ns (``flow/cts_chain.tcl``)
     - ``make clock-insertion``: 2.844 to 3.349 ns on the repaired layout

The clock stage took two layouts. On the RTL of run 9 the strong chain ends
alone brought the insertion to 2.610 to 3.411 ns. On the repaired RTL the
tree stage read the north tap's mean latency at 3.693 ns from placement,
where the routed layout has its registers at 3.08 to 3.15 ns, and evening the
other taps to it put the receive contexts' registers at up to 3.714 ns. The
target is therefore capped at 3.3 ns, which gave 2.844 to 3.349 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - release 1.1 layout
     - ``clk`` insertion
     - setup (sign-off, slow)
     - hold (sign-off, fast)
   * - run 9 (3047cd6)
     - 2.610 to 3.506 ns
     - +0.083 ns
     - +0.022 ns
   * - RTL of run 9, strong chain ends (551bcaa)
     - 2.610 to 3.411 ns
     - +0.136 ns
     - +0.087 ns
   * - repaired RTL, target 3.3 ns (3debd86)
     - 2.844 to 3.349 ns
     - +0.124 ns
     - +0.071 ns

The sign-off figures of the last two rows come from ``signoff run --only
slack,clocks`` on the development build. The derivative's own tree stage
already ended its chains on the strong cells, and its repaired layout reads
1.705 to 2.854 ns and +0.156 ns setup, +0.115 ns hold in the same check.

What these checks leave open:

- The directed rounds of ``tx_clav`` met the fault in 6 of 18 rounds on the
  RTL before the patch, and on the repaired RTL they find group 3 without
  room.
- The first form of ``tx_clav`` also passed with the patch's take-over left
  out (``take_over`` tied to 0 in a copy of the sources), so no run checked
  that part. The run now has 12 more directed rounds: with the buffer at its
  limit and the links held, group 2 sends a short cell after an answer of 1
  and cuts it by the start of its next whole cell, which must leave on link
  2. The rounds pass on the repaired RTL and lose 4 of their 12 cells with
  the take-over left out (``make groups`` copy of the bench). A start that
  cuts another group's cell short is still reached by the random part alone.
- ``tx_lag`` brings a link about four and a half positions ahead, just past
  the four that a link can hold, so a change of the request timing can hide
  the fault.
- In ``restart`` the receiving group gets no far-end states and announces no
  active set, and the far end returns 923 positions behind, past the bounds
  of both levels.
- The run ``restart`` first disabled its far-end group two cells before an
  ICP cell, and that ICP cell carried group state 15, which the interface
  manual keeps out of ICP cells. The run now stays 16 cells clear of the ICP
  cells. The cause is not traced and no run checks it
  (``doc/integration.rst``).
- With ``eco/70`` a link that the framer stops serving holds its group back
  once its queue is full, until it is served again or its enable is cleared,
  as the specification now says.

A disabled group and the transmit cap
-------------------------------------

Simulation at the pins of release 1.1 at commit 3c70116 found two more
faults that both levels share. ``eco/71`` and ``eco/72`` mend them, and
both levels were laid out anew (``runs/full_signoff.rst``, run 12).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - fault and patch
     - cause
     - mend
     - check, before against after
   * - an ICP cell with group state 15 after its group is disabled
       (``eco/71``)
     - the scheduler answered a link from its queue of assigned positions
       before it tested whether the link's group was in service, so up to
       four positions went out after the disable, and an ICP cell among them
       took the state not configured at its first byte
     - an enabled link of a group out of service gets idle cells at once,
       its assigned positions are dropped one per cycle and each user cell
       among them returns its slot through a second free port of the
       transmit queue; an ICP cell that starts while its link's group is not
       configured goes as an idle cell, which also covers a removed link
       whose LINK_CFG names a disabled group
     - ``disable`` (``eco/98``), sixteen disables of either group one to
       eight cells before an ICP cell of one of its links: before the patch
       it fails at two and eight groups on release 1.1's sources (``CHECK FAILED
       round 3, group 0 disabled: link 1 sent the icp cell of ifsn 13,
       offset 16, scci 24 and ima id 40, with group state 15``, and up to
       five user or filler cells on a link after the disable); with the
       patch it passes at two groups, and at eight in its form before the
       allowance for a stuff cell, which only narrows what fails
   * - receive rate below 850 cells per 100,000 cycles with the links' cell
       boundaries apart (``eco/72``)
     - beyond its reservation a group was admitted only while it held fewer
       than 12 slots beyond it, counting the cells already assigned to
       links' positions and in transmission, which held about 20 of its 22
       slots with eight links apart, so the mover waited and the last links
       got filler cells
     - the cap counts only the group's cells waiting for a position; the
       reservation and the guard on the other groups' unused reservations
       are unchanged
     - ``spread`` (``eco/96``): four seeds at two groups give 770.4 to
       822.8 cells per 100,000 cycles, and at eight groups four of six give
       645.6 to 750.4, with up to 279 filler cells on the last links and up
       to 59.7% of the polls answered 0; every seed gives 925.2 or 925.6 with
       the patch, with no filler cell in the window, at both levels

The first form of ``eco/71`` dropped the positions of every link whose
group field named a group out of service. Removing a link writes LINK_CFG
with group 0, so in the bench's ``tx_lag`` run at eight groups, where group 0
is not enabled, the removed link 4 lost cells 59 and 61 of group 1 that the
specification still sends (``2 cells lost that link 4 did not carry while it
was out``). Only enabled links of a group out of service drop their positions
now, and ``tx_lag`` passes at both levels.

With ``eco/72`` the held group of the ``queue`` run keeps 23 cells inside the
chip where it kept 24: 9 in the transmit cell buffer, 12 waiting for a
position and the two that the held link's engine holds. The run's count
follows the new rule (``eco/95``), and fails with the old one (24 cells).
Under the new rule it no longer sees a single queue slot that is never
returned, since the cap on waiting cells stops the held group before the
free slots run out; about 20 lost slots change its count. The sign-off's
mutants 0 and 103, the queue's slot compares in ``free_valid`` and
``free_owned`` stuck at 0, survive its twelve runs for that reason. The run
``fill`` (``eco/97``) holds every link of two four-link groups within a cell
and counts exactly 54 cells inside the chip at two groups and 48 at eight,
the queue's 36 slots and the cell buffer's share, in each of four rounds;
with either mutant applied to slot 35 or 30 in a copy of the sources it
counts 53 or fewer in the first round.

A removed link's ICP cell and the derivative's tree
---------------------------------------------------

Simulation at the pins of release 1.1 at commit 4c6ac42 found that a link
removed by a LINK_CFG write naming another group sent its old group's ICP
cell with the IMA ID, SCCI, group state and link information of the named
group. Run 12's layout of the derivative also missed the clock insertion
limit. Both levels take the repair and were laid out anew
(``runs/full_signoff.rst``, run 13).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - fault and patch
     - cause
     - mend
     - check, before against after
   * - a removed link's ICP cell with another group's contents
       (``eco/73``)
     - the transmit engine took the ICP cell's group from the group field
       of the link's LINK_CFG when the cell started, and the flush of
       ``eco/71`` read the same field; an assigned position did not carry
       the group it belonged to
     - each scheduler queue entry holds the group it was assigned in and
       the response to the engine carries it; the ICP cell, its SCCI update
       and the not-configured test use it, and the flush drops the
       positions of a group out of service on any link, so a link moved to
       a disabled group still sends the positions of its old group
     - ``removal`` (``eco/99``), seventeen removals one to eight cells
       before an ICP cell: without the patch it fails at two and eight
       groups on both levels' sources, seeds 1 to 5 and 1 to 4, with 4 to 7
       cells of a foreign IMA ID (``link 5 sent the icp cell of ifsn 5 and
       offset 80 ... carries ima id 50, scci 9 and group state 9, and its
       group has ima id 25``); with it every seed tried passes, in 33 s of
       CPU at two groups and 42 s at eight
   * - ``clk`` insertion 3.516 ns at 62 pins (derivative, run 12)
     - the lower channel tap needs no chain, and its tree, balanced in
       shift against the branch behind the utopia clock mux, read 3.381 ns
       at placement; every chain was evened to it, and the upper channel's
       delay buffer collars ended 0.16 ns above their tap's mean once routed
     - the chained taps aim at 3.2 ns at most, and the macro feeders 1 ns
       ahead of that (``long_delay/flow/cts.patch``)
     - ``make ld-clock-insertion``: run 12's sources with the cap give 2.128
       (2.113 in shift) to 3.399 ns against 2.120 to 3.516 ns; on the
       sources with ``eco/73`` the lower channel tap reads 2.817 ns, the cap
       does not bind, and the layout gives 1.712 to 2.926 ns

The ``tx_lag``, ``disable`` and ``restart`` runs pass at eight groups on the
sources with ``eco/73``. The ``removal`` run also fails on two mutants of the
RTL built for it alone, one that keeps removed links as members of their
group (no four idle cells within 24 cells of the removal) and one that counts
a removed link in the group its LINK_CFG names (a filler cell sent six
positions after the removal).

What ``removal`` leaves open: the fault shows only where the ICP position is
already assigned at the write, at distance 2 on links with empty queues and
further on the slow link 7, so the other distances check the idle cells
alone. A stuff cell after a removal is reached only in the first round, on a
link of group 0. Moving a link straight into another group with its enable
set, a removal that names a group not configured, the removal of a link not
yet active and a removal together with a group disable are not run. The
contents are judged as one consistent sequence per group rather than against
predicted values, so a fault can be reported on the group's next cell, and
cells in flight at the last ``spi_sck`` edge of the write that enables the
link again are not judged.
