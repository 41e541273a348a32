Kogelberg-ATIC interface
========================

This page is what the SoC and a testbench can see of the block: its ports, its
register map and the outcome wherever two requests meet on one resource. All
times are in cycles of ``clk`` unless stated. An "edge" is a rising edge of
``clk``. A signal is *sampled at edge E* when its value in the cycle just
before E is the one taken.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     - 
     - core clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - north
     - async
     - core reset, active low
   * - ``s_axi_aresetn``
     - in
     - 1
     - north
     - async
     - AXI reset, active low
   * - ``axi_clk_en``
     - in
     - 1
     - north
     - ``clk``
     - high in the ``clk`` cycle before each edge of the SoC's 500 MHz AXI clock
   * - ``fe_sample0``, ``fe_sample1``
     - in
     - 8, 8
     - west
     - ``clk``
     - two samples of one cycle, two's complement; ``fe_sample0`` is the earlier
   * - ``fe_track``
     - in
     - 2
     - west
     - ``clk``
     - track tag: 0 main, 1 upper, 2 lower, 3 other
   * - ``fe_sync``
     - in
     - 1
     - west
     - ``clk``
     - sector sync, qualified by ``fe_valid``
   * - ``fe_valid``
     - in
     - 1
     - west
     - ``clk``
     - samples valid; there is no backpressure
   * - ``det_decision``
     - in
     - 2
     - west
     - ``clk``
     - decisions of one cycle, bit 0 for the earlier sample; 1 means +1
   * - ``det_valid``
     - in
     - 1
     - west
     - ``clk``
     - decisions valid
   * - ``lookup_index``
     - in
     - 8
     - east
     - ``clk``
     - head-zone index of a lookup
   * - ``lookup_valid``
     - in
     - 1
     - east
     - ``clk``
     - lookup request
   * - ``lookup_word``
     - out
     - 256
     - east
     - ``clk``
     - tap word; all zero while ``lookup_word_valid`` is low
   * - ``lookup_word_valid``
     - out
     - 1
     - east
     - ``clk``
     - answer of a lookup
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - north
     - ``axi_clk``
     - AXI4-Lite slave: ``awaddr``/``araddr`` 12 bits, ``awprot``/``arprot`` 3
       bits (ignored), ``wdata``/``rdata`` 32 bits, ``wstrb`` 4 bits,
       ``bresp``/``rresp`` 2 bits
   * - ``irq``
     - out
     - 1
     - north
     - ``axi_clk``
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - north
     - 
     - scan shift enable; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - K, K
     - north
     - ``clk``
     - scan chains (K is the ``SCAN_CHAINS`` parameter); ``scan_out`` is 0 in RTL

Clocks and phase
----------------

``axi_clk`` is made inside the block by a clock gate on ``clk`` that is
enabled by ``axi_clk_en``. An ``axi_clk`` edge therefore coincides with every
``clk`` edge that ends a cycle in which ``axi_clk_en`` is high. In normal
operation ``axi_clk_en`` is high in every other cycle, but the SoC may hold it
low for any number of cycles (a stopped AXI clock); the block never relies on
the AXI clock running, except that an AXI transfer and the end of an AXI reset
need ``axi_clk`` edges. All AXI ports and ``irq`` change only on ``axi_clk``
edges.

The register file acts on an AXI request only in a ``clk`` cycle in which
``axi_clk_en`` is high, so that each request acts exactly once and each
response level is already stable at the ``axi_clk`` edge that samples it.

Resets
------

Both resets are asynchronous at the pins and pass a two-flop synchronizer on
``clk`` for assertion and release alike. Let F1 be the first edge that samples
``rst_n`` low and R1 the first edge that samples it high again. The core logic
is reset at every edge from F3 through R2, and runs normally from R3 on.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``rst_n`` alone
     - Capture and calibration stop, and no commit is written. Every register
       returns to its default and every interrupt cause is cleared. The tap
       table keeps its contents. No table write is made from F3 on until a
       command taken after the reset asks for one. Lookups sampled from F1-1
       through R2 are neither answered nor checked, and ``lookup_word_valid``
       is low from F3 until the answer of the first lookup sampled at R3 or
       later, which is answered normally. No table read made before the reset
       sets the parity flag, log or cause after it. The AXI slave accepts no
       transfer while it sees the core in reset. A transfer that it has
       accepted and not yet answered is answered with SLVERR (read data 0). A
       write answered with SLVERR leaves no register changed. Table words that
       its command wrote before F3 stay.
   * - ``s_axi_aresetn`` alone
     - The AXI slave returns to idle and drops any response that it has not
       given. The register file drops any request that it has not answered. A
       transfer whose valids the master drops at its own reset before the
       handshake is dropped too, so it never acts and gets no response.
       Capture, calibration, lookups, parity checks and the interrupt causes go
       on. ``irq`` is low during the reset and shows the pending causes after
       it.

The AXI domain is reset only on ``axi_clk`` edges: its reset stays active
until two ``axi_clk`` edges have passed after the synchronized
``s_axi_aresetn`` is released. If ``axi_clk_en`` is held low, the AXI domain
stays in reset. After power-up the AXI outputs are unknown until the first
``axi_clk`` edge from the third ``clk`` edge that samples ``s_axi_aresetn``
low, and are defined from then on. After an AXI reset, a transfer is
accepted at the earliest at the third ``axi_clk`` edge after R2 of that reset.
``s_axi_aresetn`` must be held low across at least three ``axi_clk`` edges,
as the SoC's AXI master is, so that no transfer offered before the reset is
answered after it.

Every core reset, however short, is seen by the AXI slave: the core keeps a
flag raised from the start of its reset until an ``axi_clk`` edge after the
reset has ended has sampled it. While the slave sees the flag it starts no
transfer; a handshake already under way when the flag is first seen completes
and is answered with SLVERR. Once the flag has dropped, the first transfer is accepted at the next
``axi_clk`` edge at which the master offers one.

AXI4-Lite
---------

The slave handles one transfer at a time. A write is accepted when ``awvalid``
and ``wvalid`` are both high; ``awready`` and ``wready`` are then high together
for one ``axi_clk`` cycle, so the W handshake is at the next ``axi_clk`` edge.
A read is accepted with ``arready`` in the same way. When a read and a write
are both offered, the order in which they are served is free.

The register file serves a write by taking it at the first ``axi_clk`` edge
after its W handshake, and a read at the first ``axi_clk`` edge after its AR
handshake. A read returns the registers as they stand before that edge. The
response (``bvalid`` or ``rvalid``) rises at the second ``axi_clk`` edge after
the edge that serves the request. In the frozen design and release 1.0 the
slave hands a transfer to the register file when it raises its readies. There
the register file serves each request at the edge of its handshake, one
``axi_clk`` cycle earlier, with the response by the same rule, and a transfer
that the master's reset cuts before its handshake can still act.

Address bits 1:0 are ignored, and so are ``awprot`` and ``arprot``. Every
response is OKAY except after a core reset as described above. An unmapped
address reads as 0 and ignores writes. ``wstrb`` selects the bytes written; in
command and write-one-to-clear registers a bit acts only if its byte is
strobed.

Register map
------------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4154_TTVV
     - 31:16 0x4154; 15:8 ``TAPS``; 7:0 version (below)
   * - 0x004
     - ``CTRL``
     - WO (reads 0)
     - 
     - 0 ``ARM_MAIN``; 1 ``ARM_UPPER``; 2 ``ARM_LOWER``; 4 ``CAL_START``;
       8 ``TABLE_READ``; 9 ``TABLE_WRITE``; 10 ``TABLE_CLEAR``
   * - 0x008
     - ``CAL_INDEX``
     - RW
     - 0
     - 7:0 head-zone index of the calibration
   * - 0x00C
     - ``CAL_CONFIG``
     - RW
     - 0
     - 2:0 fit passes minus 1 (1 to 8 passes); 4 ``FROM_STORED`` (first fit
       pass starts from the stored taps, else from zero); 12:8 step shift m
   * - 0x010
     - ``OFFSETS``
     - RW
     - 0
     - 5:0 upper offset ou; 13:8 lower offset ol (signed, in samples)
   * - 0x014
     - ``TARGET``
     - RW
     - 0
     - 7:0 g0; 15:8 g1; 23:16 g2 (signed)
   * - 0x018
     - ``DET_LATENCY``
     - RW
     - 0
     - 6:0 detector latency D, in ``clk`` cycles (0 to 127)
   * - 0x020
     - ``STATUS``
     - RO
     - 0
     - 0 ``CAL_BUSY``; 1 ``TABLE_BUSY``; 4:2 ``ARMED`` (main, upper, lower:
       armed or capturing); 7:5 ``COMPLETE`` (main, upper, lower); 9:8
       ``OUTCOME`` (0 none, 1 committed, 2 not better, 3 cancelled); 10
       ``PARITY_ERROR`` (the ``FAILED`` bit of ``PARITY_LOG``); 15:12
       ``PASS`` (0 baseline, 1 to 8 fit, 9 replay)
   * - 0x024
     - ``COUNTS``
     - RO
     - 0
     - 13:0 baseline count; 29:16 replay count
   * - 0x028
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - 0 ``PASS_DONE``; 1 ``CAL_DONE``; 2 ``CAPTURE_DONE``; 3 ``TABLE_DONE``;
       4 ``ERROR``; 5 ``PARITY``
   * - 0x02C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - the same bits as ``IRQ_STATUS``
   * - 0x030
     - ``ERROR``
     - RW1C
     - 0
     - 0 ``ARM_REFUSED``; 1 ``CAL_REFUSED``; 2 ``TABLE_REFUSED``; 3
       ``DECISION_MISSING``
   * - 0x034
     - ``TEST_CONTROL``
     - RW
     - 0
     - 0 ``PARITY_INVERT`` (each ``TABLE_WRITE`` stores the inverted parity
       bit)
   * - 0x038
     - ``PARITY_LOG``
     - RW1C (bit 0), RO
     - 0
     - 0 ``FAILED``; 15:8 index of the first failing read since ``FAILED``
       was last cleared; 17:16 kind of that read (1 lookup, 2 ``TABLE_READ``,
       3 calibration read)
   * - 0x040
     - ``TABLE_INDEX``
     - RW
     - 0
     - 7:0 index of an AXI table access
   * - 0x060 to 0x07C
     - ``TABLE_WINDOW0`` to ``7``
     - RW
     - 0
     - window word i holds bits 32i+31:32i of a tap word

The version field tells the designs apart:

========================= ======= ==================================================
design                    version note
========================= ======= ==================================================
frozen design             1
release 1.0 (parity)      1       known defect: the version was not raised
release 1.1               2       parity, as release 1.0
release 2.0 (1.2 GHz)     2       release 1.1's function and registers at 1.2 GHz
release 2.1 (low power)   2       release 2.0's function and registers
release 3.0 (one macro)   2       release 2.1's function and registers
========================= ======= ==================================================

Software that must tell release 1.0 from the frozen design writes 1 to ``IRQ_ENABLE[5]``,
reads it back and writes 0 again: only release 1.0 keeps the bit (``TEST_CONTROL`` behaves
the same way). ``ID`` is the supported check from release 1.1 on. Releases 2.0, 2.1 and 3.0
keep release 1.1's function and registers, so software sees the same version. A design whose
function or registers differ takes the next free version.

Bits not listed read as 0 and ignore writes. ``irq`` is high when any bit of
``IRQ_STATUS`` and ``IRQ_ENABLE`` is set in both. Each interrupt cause is set
by its event and stays set until it is cleared by writing 1. If a cause is
set by an event in the same cycle as its clear, it stays set. ``ERROR`` in
``IRQ_STATUS`` is set whenever a bit of the ``ERROR`` register is set, also
when that bit was already set; clearing it leaves the ``ERROR`` register as
it is.

Writes to ``CAL_INDEX``, ``CAL_CONFIG``, ``OFFSETS`` and ``TARGET`` are
ignored while ``CAL_BUSY`` is set, so that a calibration runs with the values
that stood at its start. Writes to ``DET_LATENCY`` are ignored while the main
stream is armed or capturing. Writes to ``TABLE_INDEX``, ``TEST_CONTROL`` and
the window are ignored while ``TABLE_BUSY`` is set.

Commands
--------

Bits written as 1 in ``CTRL`` are commands. Within one write they take effect
in bit order, each judged against the state that the ones before left. Let A
be the first ``axi_clk`` edge after the W handshake of the ``CTRL`` write,
which is the edge at which the register file takes the write (for the frozen
design and release 1.0 see AXI4-Lite).

.. list-table::
   :header-rows: 1

   * - command
     - refused with
     - when
     - effect
   * - ``ARM_MAIN``, ``ARM_UPPER``, ``ARM_LOWER``
     - ``ARM_REFUSED``
     - a calibration runs
     - the stream is armed and its ``COMPLETE`` bit cleared; arming an armed
       or capturing stream starts it again
   * - ``CAL_START``
     - ``CAL_REFUSED``
     - a calibration or a table clear runs, or a stream is not complete
     - a calibration starts
   * - ``TABLE_READ``
     - ``TABLE_REFUSED``
     - ``TABLE_BUSY``
     - the word at ``TABLE_INDEX`` is read into the window
   * - ``TABLE_WRITE``
     - ``TABLE_REFUSED``
     - ``TABLE_BUSY``
     - the window is written, as one whole word, to ``TABLE_INDEX``, with the
       parity bit in place of its bit 255
   * - ``TABLE_CLEAR``
     - ``TABLE_REFUSED``
     - ``TABLE_BUSY`` or a calibration runs
     - all 256 words are written with zeros

A refused command changes nothing but its error bit, which is set, with the
cause ``ERROR``, at A+2, before the write response. ``TABLE_BUSY`` is set at
A+1 when a table command is accepted, and clears at the edge at which
``TABLE_DONE`` is set, given below for each table command.

A ``TABLE_WRITE`` follows a fixed schedule. Let G be the edge at which the
word is written to the table.

.. list-table::
   :header-rows: 1

   * - edge
     - what happens
   * - A
     - The register file takes the ``CTRL`` write.
   * - A+1
     - The command is judged and ``TABLE_BUSY`` is set. Writes to
       ``TABLE_INDEX``, the window and ``TEST_CONTROL`` are ignored from here
       until ``TABLE_BUSY`` is clear.
   * - G = A+2
     - The word is written, when no lookup or commit takes the port at this
       edge.
   * - G+1
     - ``TABLE_BUSY`` is clear and ``TABLE_DONE`` is set. ``irq`` rises at the
       first ``axi_clk`` edge after G+1, and a register read served at G+2 or
       later returns both.

A lookup sampled at edge E takes the port at E+1, ahead of the write, so each
lookup sampled from A+1 on in an unbroken run moves G one cycle later. While
the lookups keep the spacing rule, G is A+2, or A+3 after a lookup sampled at
A+1. A burst of lookups sampled at A+1 to A+3 puts G at A+5. A commit that is
due takes the port ahead of the write as well (see `End of a calibration`_).
The testbench's ``commit_race`` run checks G and the rise of ``irq`` with no
lookup, one lookup and a burst of three in the way.

A ``TABLE_READ`` reads the word at G as a ``TABLE_WRITE`` writes it. The
window is loaded, ``TABLE_BUSY`` clears and ``TABLE_DONE`` is set at G+2.

``TABLE_CLEAR`` writes words 0 to 255 in order, one at each edge from A+2 that
no lookup or commit takes. ``TABLE_BUSY`` clears and ``TABLE_DONE`` is set one
edge after the last.

Capture
-------

A stream is armed by its command. Its window opens with the first cycle
sampled at A+2 or later in which ``fe_valid`` and ``fe_sync`` are high and
``fe_track`` carries the stream's tag, A being the edge that takes the arming
write. That cycle is window cycle 0. The next valid cycles with that
tag are cycles 1 to 4,095; cycles with another tag or with ``fe_valid`` low
are skipped, and ``fe_sync`` inside the window is ignored. Window cycle n
holds samples k = 2n (``fe_sample0``) and 2n+1 (``fe_sample1``).

Decisions belong to the main stream. Every cycle that stores a main window
cycle n is delayed by D cycles (``DET_LATENCY``), and the ``det_decision``
of that later cycle is stored as the decisions of samples 2n and 2n+1. If
``det_valid`` is low in that cycle the bits are stored all the same and
``DECISION_MISSING`` is set. A side stream is complete with its last sample
and the main stream with its last decisions. ``COMPLETE`` is set two edges
after the edge that samples the stream's last sample (for main, its last
decision), and ``CAPTURE_DONE`` one edge later.

Re-arming main drops the decisions still due for the old window without
``DECISION_MISSING``. A re-arm that acts at the edge that would complete the
stream (A+2 of the re-arming write) wins, and neither ``COMPLETE`` nor
``CAPTURE_DONE`` is set.

Calibration
-----------

The calibration runs the passes of the specification over the stored windows:
a baseline pass with the stored word of ``CAL_INDEX``, 1 to 8 fit passes and a
replay pass. With A the edge that takes the ``CAL_START`` write, the stored
word is read at A+2, or at the first later edge that no other request takes.
Each pass raises ``PASS_DONE`` at its end, and the ``PASS``
field shows the pass that runs. ``OUTCOME`` and ``COUNTS`` read 0 from the
start of a calibration until its replay ends; then the outcome and both counts
are in ``STATUS`` and ``COUNTS``, ``CAL_BUSY`` drops and ``CAL_DONE`` is
raised. ``PASS`` is 0 from the start and keeps 9 after the replay. A
calibration ends as cancelled (3), whether or not its replay was better, when
a ``TABLE_WRITE`` to its index reaches the table before the edge at which
``CAL_BUSY`` would fall without it (see `End of a calibration`_). If the
outcome is a commit, the word has been written to the table by then.

A stored word that fails its parity check is still used. The baseline pass
runs on the word as read, with its valid bit, taps and offsets, and the
outcome and the commit rule do not change. A candidate that beats that
baseline is therefore committed with good parity in place of the corrupted
word.

A pass takes at most 4,160 cycles, measured between consecutive
``PASS_DONE`` rising edges of ``irq`` (with ``PASS_DONE`` cleared after each)
and, for the baseline pass, from the cycle in which ``CAL_START`` is taken.

Tap-table lookup
----------------

A lookup is sampled at edge E with ``lookup_valid`` high. Its word appears
on ``lookup_word`` with ``lookup_word_valid`` high in the cycle after edge
E+3, and is taken by the canceller at edge E+4; the lookup latency is 4
cycles. Every lookup is answered while the core is out of reset, whatever the
spacing. The canceller must leave at least one cycle without a lookup after
each lookup (at most one lookup in any two consecutive cycles); other table
requests then wait at most one cycle. A lookup that breaks the rule is still
answered, and the other requests wait longer.

Tap-word parity
---------------

Every stored tap word has even parity: bit 255 is the XOR of bits 254:0, so
the 256 bits have even weight. Each write stores bits 254:0 as given and a
bit 255 made by the block.

.. list-table::
   :header-rows: 1

   * - write
     - bit 255 stored
   * - commit
     - parity of bits 254:0 of the candidate word
   * - ``TABLE_WRITE``
     - parity of window bits 254:0, inverted while ``PARITY_INVERT`` is set;
       the window's own bit 255 is not written
   * - ``TABLE_CLEAR``
     - 0

A ``TABLE_WRITE`` uses the window and the ``PARITY_INVERT`` value that stand
when its ``CTRL`` write is served. Both are frozen while ``TABLE_BUSY`` is
set, so the stored bit does not depend on how long the write waits for the
port. ``PARITY_INVERT`` is only meant for tests: with it, a testbench stores
a word of bad parity through the ports (set the bit, run ``TABLE_WRITE``,
wait for ``TABLE_DONE``, clear the bit).

Every read of the table is checked: a lookup, a ``TABLE_READ`` and the
calibration's read of the stored word of ``CAL_INDEX``. A read fails when its
256 bits have odd weight. Nothing is checked in a cycle without a read. A
failing read is otherwise served as usual: the lookup is answered with the
word as stored, ``TABLE_READ`` loads it into the window, and the calibration
uses it (see Calibration). Each failing read

* sets the interrupt cause ``PARITY``, and
* sets ``FAILED`` in ``PARITY_LOG`` (read also as ``PARITY_ERROR`` in
  ``STATUS``). If ``FAILED`` was clear, the read's index and kind are loaded
  into ``PARITY_LOG``.

Writing 1 to bit 0 of ``PARITY_LOG`` clears ``FAILED``, the index and the
kind, which read 0 while ``FAILED`` is clear. A failing read that reports in
the cycle of that write sets ``FAILED`` again and loads its own index and
kind. ``PARITY`` in ``IRQ_STATUS`` is cleared by its own write-one-to-clear,
and clearing either one leaves the other as it is. The table makes at most
one read a cycle and every check takes the same time, so failing reads are
reported in the order of their reads, at most one a cycle, and two of them
never report in the same cycle.

Let G be the edge at which the macros read the word. The read reports at edge
G+4: ``FAILED``, the log and the cause are set from G+4 on, ``irq`` rises (with
the cause enabled) at the first ``axi_clk`` edge after G+4, and a register
read served at G+5 or later returns them.

.. list-table::
   :header-rows: 1

   * - read
     - reports at
     - as seen at the ports
   * - lookup sampled at edge E
     - E+5
     - The word is in the ``lookup_word`` register from E+3 and is taken at
       E+4, so the flag follows it by two edges.
   * - ``TABLE_READ``
     - two edges after ``TABLE_DONE`` is set
     - A register read offered after the answer of a read that showed
       ``TABLE_DONE`` set or ``TABLE_BUSY`` low returns the flag.
   * - calibration read
     - G+4, with G the edge of the read given under Calibration
     - The flag is set before the baseline pass raises ``PASS_DONE``.

Requests that meet on the tap table
-----------------------------------

The two tap-table macros form one single-port memory with one access per
cycle. The requests are served in this order of priority: lookup read, commit
write, table clear, AXI table read or write, calibration read of the stored
word. A lookup is never delayed.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - lookup and a write of the same word
     - A lookup whose index is sampled at or after the edge that writes the
       word returns the new word, and one sampled before it the old word. For
       ``TABLE_WRITE`` that edge is G of the schedule under Commands. While
       the lookups keep the spacing rule, a lookup sampled at A+1 or earlier
       returns the old word and one sampled at A+2 or later the new word, and
       the word is written before the write response of the ``CTRL`` write
       is given (``bvalid`` high). During a burst that breaks the rule the
       table write waits for the first cycle without a lookup, and the write
       response may come first. A lookup sampled after ``TABLE_DONE`` is
       raised (the edge at which ``irq`` rises, with the cause enabled) still
       returns the new word. For a commit, a lookup sampled after
       ``CAL_DONE`` is raised returns the new word.
   * - ``TABLE_WRITE`` to ``CAL_INDEX`` during a calibration
     - The write is done. If it reaches the table before the edge at which
       ``CAL_BUSY`` would fall without it, the calibration does not commit
       and ``OUTCOME`` is 3 (cancelled). See `End of a calibration`_ for the
       edges.
   * - table clear and calibration
     - Each refuses the other (``TABLE_REFUSED`` or ``CAL_REFUSED``).
   * - AXI table command while another runs
     - refused with ``TABLE_REFUSED``
   * - arm during a calibration
     - refused with ``ARM_REFUSED``
   * - calibration start with a stream not complete
     - refused with ``CAL_REFUSED``
   * - failing read reporting in the cycle of the ``PARITY_LOG`` clear
     - ``FAILED`` stays set, and the index and kind are those of the new
       read, whether ``FAILED`` was set before or not. No failure is lost.
   * - failing read reporting in the cycle of the ``IRQ_STATUS.PARITY`` clear
     - ``PARITY`` stays set, as for every cause.
   * - failing reads in consecutive cycles (a lookup burst)
     - Each sets ``PARITY``. The log keeps the first one after ``FAILED`` was
       last clear.
   * - ``PARITY_INVERT`` written around a ``TABLE_WRITE`` during a lookup
       burst that breaks the spacing rule
     - The write stores the parity bit of the ``PARITY_INVERT`` value that
       stood when the ``CTRL`` write was served, however late it reaches the
       macros. A ``TEST_CONTROL`` write answered before the ``CTRL`` write
       applies to it. One made after the ``CTRL`` write and before
       ``TABLE_DONE`` is ignored, so ``PARITY_INVERT`` keeps its value and
       also applies to the next ``TABLE_WRITE``.
   * - ``TEST_CONTROL`` written while ``TABLE_BUSY`` is set
     - The write is ignored and answered OKAY, as for ``TABLE_INDEX`` and the
       window.
   * - core reset (``rst_n``) alone with ``FAILED`` set
     - The flag, the log and the cause ``PARITY`` are core state in the
       register file. The reset clears them with ``IRQ_ENABLE`` and
       ``TEST_CONTROL``, and drops every check still under way.
   * - AXI reset (``s_axi_aresetn``) alone with ``FAILED`` set
     - The flag, the log, the cause and ``TEST_CONTROL`` keep their values,
       and reads are checked and reported during the reset. ``irq`` is low
       during the reset and high after it while ``PARITY`` is set and
       enabled.
   * - ``TABLE_CLEAR`` over a word of bad parity
     - The word becomes all zeros, which has even parity. A lookup returns the
       old or the new word by the rule of the first row, and fails exactly when
       it returns the old word.
   * - commit over a word of bad parity
     - The calibration's read of that word fails (kind 3) and the calibration
       goes on. If the replay beats the baseline, the commit stores the
       candidate with good parity. Lookups follow the rule of the first row.
   * - ``TABLE_WRITE`` over a word of bad parity
     - The window is stored with good parity (with ``PARITY_INVERT`` clear),
       also when the window holds the bad word read back by ``TABLE_READ``.
       Lookups follow the rule of the first row.

End of a calibration
~~~~~~~~~~~~~~~~~~~~

Let P be the edge at which the replay pass ends. ``COUNTS`` and
``PASS_DONE`` are loaded at P, and ``irq`` rises for ``PASS_DONE`` at the first
``axi_clk`` edge after P. A replay that is not better than the baseline ends
the calibration at P. A better one is committed at P+1, or one cycle later
after a lookup sampled at P, and the calibration ends at the edge after the
commit write. At the edge F at which the calibration ends, ``CAL_BUSY`` falls
and ``OUTCOME`` is loaded. ``CAL_DONE`` is set at F+1 and ``irq`` rises for it
at the first ``axi_clk`` edge after F+1. A register read served at F+1 or
later returns ``CAL_BUSY`` clear and the outcome.

A ``TABLE_WRITE`` to ``CAL_INDEX`` counts as made during the calibration, and
cancels it, when it reaches the table (edge G under Commands) before the edge
F at which ``CAL_BUSY`` would fall without the write. One that reaches the
table at F or later does not count, and the calibration ends as it would have
without it. The commit takes the port ahead of the write, so the table keeps
the AXI word in every case. With no lookup in the way, a ``CTRL`` write taken
at edge A has these outcomes, first for a replay that is better than the
baseline (F = P+2):

.. list-table::
   :header-rows: 1

   * - A
     - write reaches the table
     - ``OUTCOME``
     - ``CAL_BUSY`` falls at
     - writes to the index
   * - F-5 or earlier
     - A+2, at F-3 or earlier
     - 3, cancelled
     - P = F-2, with no commit
     - the AXI word at A+2
   * - F-4
     - F-2
     - 3, cancelled
     - F, with the table idle in the commit's cycle F-1
     - the AXI word at F-2
   * - F-3
     - F, one cycle behind the commit
     - 1, committed
     - F
     - the candidate at F-1, the AXI word at F
   * - F-2
     - F
     - 1, committed
     - F
     - the candidate at F-1, the AXI word at F
   * - F-1
     - F+1
     - 1, committed
     - F
     - the candidate at F-1, the AXI word at F+1
   * - F or later
     - A+2
     - 1, committed
     - F
     - the candidate at F-1, the AXI word at A+2

and for a replay that is not better (F = P):

.. list-table::
   :header-rows: 1

   * - A
     - write reaches the table
     - ``OUTCOME``
     - ``CAL_BUSY`` falls at
     - writes to the index
   * - F-3 or earlier
     - A+2, at F-1 or earlier
     - 3, cancelled
     - F
     - the AXI word at A+2
   * - F-2 or later
     - A+2, at F or later
     - 2, not better
     - F
     - the AXI word at A+2

A ``CTRL`` write taken while ``CAL_BUSY`` still reads 1 can therefore come too
late to cancel. From F-3 on, its word replaces the committed one. Lookups move
G as given under Commands. A lookup sampled at P moves the commit and F one
cycle later, and the rule by G and F holds all the same.

Note that these edges are those of the frozen RTL, and they are specified as
the RTL has them. The testbench's ``commit_race`` run measures them for every
row of both tables, with no lookup in the way: the outcome, the edge at which
``CAL_BUSY`` falls (through ``irq`` for ``CAL_DONE``) and the word left in the
table.

Tap word
--------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 119:0
     - upper taps, slot s at bits 10s+9:10s, s = 0 to 11
   * - 239:120
     - lower taps, slot s at bits 120+10s+9:120+10s
   * - 245:240
     - upper offset ou (signed, samples)
   * - 251:246
     - lower offset ol (signed, samples)
   * - 252
     - valid
   * - 254:253
     - spare (written 0 by a commit)
   * - 255
     - even parity, the XOR of bits 254:0

Tap j of ``TAPS`` sits at sample offset j - ``TAPS``/2 (integer division) and
is stored in slot j + 6 - ``TAPS``/2, so slot s always means offset s - 6. A
commit writes the unused slots as zero. The macros power up with random
contents and a core reset keeps them, so about half of the words fail their
parity check until they are written. Boot software runs ``TABLE_CLEAR``
before the canceller uses the table.
