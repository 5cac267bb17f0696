====================================
Toliman-NEQ interface specification
====================================

``neq_top`` equalizes the upstream PAM4 bursts of one 100G PON port. Every line clock cycle it takes a word of
48 timing-recovered samples and, 12 cycles later, delivers a word of 48 soft symbols to the LDPC decoder. The MAC
describes the coming bursts on the burst map, and software reaches the configuration and the weight store through
an AHB-Lite register port on the fabric clock. Eight instances of the hardened lane ``neq_lane`` each equalize six
symbols of the word. The equalizer arithmetic is given in the design plan, section *Network and arithmetic*.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Port
     - Period or clock
     - Use
   * - ``line_clk``
     - 0.9645 ns
     - Line domain (1.0368 GHz, symbol rate / 48). Samples, soft symbols, burst map and every lane.
   * - ``fab_clk``
     - 2.5 ns
     - Fabric domain (400 MHz), asynchronous to ``line_clk``. Register port only.
   * - ``line_rst_n``
     - sampled by ``line_clk``
     - Active-low reset of the line domain and of the lanes.
   * - ``fab_rst_n``
     - sampled by ``fab_clk``
     - Active-low reset of the fabric domain.

In the shift mode both clocks run at 10 ns with ``scan_en`` and ``scan_mode`` at 1. Each reset port must stay low
for at least 2 cycles of its own clock. Inside the block every flip-flop resets synchronously from the reset
synchronizer of its domain. Reset timing and the effect of each reset alone are given under *Resets*.


Top-level ports
===============

Input and output budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 11 56

   * - Port
     - Dir
     - Width
     - Budget
     - Description
   * - ``smp_data``
     - in
     - 288
     - 385 ps
     - 48 samples. Sample i is in bits 6i+5:6i, sample 0 is the earliest. No handshake.
   * - ``sym_data``
     - out
     - 288
     - 435 ps
     - 48 soft symbols in the same order as the samples.
   * - ``sym_valid``
     - out
     - 1
     - 435 ps
     - The word belongs to a burst.
   * - ``sym_first``
     - out
     - 1
     - 435 ps
     - First word of a burst.
   * - ``sym_train``
     - out
     - 1
     - 435 ps
     - Preamble word of a burst.
   * - ``map_valid``
     - in
     - 1
     - 480 ps
     - A map entry is offered.
   * - ``map_ready``
     - out
     - 1
     - 480 ps
     - The block takes an entry. Driven from a register, see *Transfer and queue*.
   * - ``map_onu``
     - in
     - 6
     - 480 ps
     - ONU of the entry.
   * - ``map_start``
     - in
     - 16
     - 480 ps
     - Word time (``line_time``) of the entry's first word.
   * - ``map_preamble``
     - in
     - 12
     - 480 ps
     - Preamble length in words. 0 marks an idle period.
   * - ``map_sync``
     - in
     - 1
     - 480 ps
     - The word sampled with this pulse has word time 0.
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hready``
     - in
     - 1, 2, 1, 3, 1
     - 1.1 ns
     - AHB-Lite subordinate controls.
   * - ``ahb_haddr``
     - in
     - 12
     - 1.1 ns
     - Byte address.
   * - ``ahb_hwdata``
     - in
     - 32
     - 1.1 ns
     - Write data.
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1, 1
     - 1.25 ns
     - Transfer done, and ERROR response when 1.
   * - ``ahb_hrdata``
     - out
     - 32
     - 1.25 ns
     - Read data in the data phase of a read. It is 0 in every other cycle, both ERROR cycles of a read included,
       except the first ERROR cycle of the read with its address phase at edge a+1 of a fabric reset (see
       *Resets*), when it is undefined.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. It also enables every clock gate.
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode, 1 throughout test and until both resets have taken hold after it. It holds the SRAM enables
       low, so shifting never reaches the SRAMs.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19, 19
     -
     - Scan chains. Chains 2k and 2k+1 are chains 0 and 1 of lane k, chains 16 and 17 hold the top's line-clock
       flip-flops and chain 18 its fabric-clock flip-flops. ``scan_out[15:0]`` is 0 while ``scan_mode`` is 0.

Samples, soft symbols and ``map_*`` are on ``line_clk``, and the ``ahb_*`` ports on ``fab_clk``.


Samples and soft symbols
========================

Samples are 6-bit two's complement values (-32 to 31). Soft symbols are 6-bit two's complement values on a scale
that puts the PAM4 levels at -24, -8, +8 and +24, and saturate at -32 and 31. Soft symbol i of a word belongs to
sample i of the same word.

A word is sampled at edge n when that ``line_clk`` edge captures ``smp_data``. Its soft symbols and flags change
after edge n+11 and are sampled by the decoder at edge n+12, so the latency is 12 cycles for every word and every
lane. The equalizer needs the first two samples of the following word, so ``smp_data`` must be driven in every
cycle, also between bursts.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Flag
     - Value for a word with word index p in its period and preamble length P
   * - ``sym_valid``
     - 1 for every word of a burst period, 0 in idle and cancel periods, after a reset and before the first period.
   * - ``sym_first``
     - 1 when ``sym_valid`` is 1 and p = 0.
   * - ``sym_train``
     - 1 when ``sym_valid`` is 1 and p < P.

``sym_data`` carries the lanes' output for every word but has meaning only while ``sym_valid`` is 1. The first
words of a burst are computed with the weights that the lanes held before it, and the new weights come into use
during the first 14 words (see *Period starts*). A line reset loads the trained default weights into every lane,
so the soft symbols are defined from the first burst after a reset.


Burst map
=========

Word time and ``map_sync``
--------------------------

The block counts words in the 16-bit ``line_time``. The word sampled at an edge where ``map_sync`` is 1 has
``line_time`` 0, and each later word adds 1 modulo 2^16. The pulse also discards every queued entry, including one
transferred at the edge before. Only a cancel marker that is waiting for its start stays, and it falls due at once,
no earlier than 16 words after the running period's first word. At the edge that accepts the pulse no entry is
checked, dropped or started. The running period goes on, because word indices within a period are counted, not derived from
``line_time``.

A ``map_sync`` pulse is accepted at any edge at which the line domain is out of reset, which is from edge r+18 after
a line reset (see *Resets*). An earlier pulse is ignored. The MAC repeats ``map_sync`` at intervals of at most 64
words until ``map_ready`` is 1.

Transfer and queue
------------------

An entry is transferred at an edge where ``map_valid`` and ``map_ready`` are both 1. The queue holds 4 entries,
the head included. ``map_ready`` is a register. After edge e it is 1 when all of these hold:

* the line domain is out of reset at edges e and e+1,
* a ``map_sync`` has been accepted at edge e or earlier since the line reset,
* a CONFIG command has arrived in the line domain since the line reset,
* fewer than 4 entries are queued after edge e, counting a transfer and a period start at that edge.

So ``map_ready`` rises at the edge that accepts the first ``map_sync`` when CONFIG has already arrived, and
otherwise when CONFIG arrives. After any reset of either domain or of both, the fabric domain sends CONFIG by
itself (see *Configuration after a reset*). An entry transferred at the edge that accepts ``map_sync`` is queued after
the discard, and its start counts in the new word time.

Head check
----------

Each entry is checked once, at the first edge at which it is at the head of the queue. An entry transferred at
edge n into an empty queue is checked at edge n+1. The next entry is checked at the edge after the one that
samples the first word of the head's period. With T the ``line_time`` of the word sampled at the check edge, the
check uses

* d = (``map_start`` - T) mod 2^16,
* s = the check word's index in the running period (0 for its first word), saturating at 16, and 16 when no
  period runs.

An entry transferred at the edge that accepts ``map_sync`` is therefore checked with T = 1.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Result
     - Condition
     - Effect
   * - late
     - d < 4 or d >= 32768
     - Dropped.
   * - close
     - otherwise, d + s < 16
     - Dropped.
   * - accepted
     - otherwise
     - The entry's period starts with the word whose ``line_time`` equals ``map_start``.

A dropped entry increments the dropped-entry count (16 bits, saturating), sets the sticky dropped-entry bit of the
line status word, and becomes a cancel marker. The cancel marker starts a cancel period at the word whose
``line_time`` equals ``map_start``, or at the check word itself when d >= 32768, but never less than 16 words after
the first word of the running period. The marker stays at the head until its period starts. A period therefore
always lasts at least 16 words.

Periods
-------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Period
     - Started by
     - Behaviour
   * - burst
     - accepted entry with P > 0
     - ``sym_valid`` 1, training on the preamble, then decision-directed adaptation.
   * - idle
     - accepted entry with P = 0
     - Ends the running burst with its write-back. ``sym_valid`` 0, no adaptation, weights unchanged, nothing
       loaded.
   * - cancel
     - dropped entry
     - Ends the running period without write-back, then behaves as an idle period.

After a line reset no period runs, which behaves as an idle period with nothing to write back. A period runs until
the next period starts. A burst of fewer than 16 preamble words (1 <= P < 16) sets the sticky short-preamble bit.

Burst words
-----------

Word p of a burst (p = 0 for the first word) is classified as follows. The word index saturates at 4095, which is
enough because it is only compared with P and LATE_START.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Rule
   * - training
     - p < P. The error is taken against the preamble reference.
   * - adaptation
     - p >= 16. Words 0 to 15 never adapt.
   * - updated neurons
     - pair p mod 3 (0 gives neurons 0 and 1, 1 gives neurons 2 and 3, 2 gives neurons 4 and 5). This count
       keeps cycling past word 4095.
   * - gear
     - The first rule that holds applies: the early gear if p < LATE_START, the late gear if p < P, and otherwise
       the decision-directed gear.

The gear rule is applied as written, so with LATE_START greater than P the decision-directed words up to
LATE_START use the early gear. Software should therefore keep LATE_START at or below the shortest preamble length
in use. Gears and LATE_START are set by the GEAR register and take effect through CONFIG.

Preamble reference
------------------

The preamble reference is PRBS-31 (x^31 + x^28 + 1) from the state ``s[30:0]``. Each step forms
b = ``s[30]`` XOR ``s[27]``, outputs b, and shifts ``s <= {s[29:0], b}``. The state is loaded with the line
domain's seed at the first word of each burst, and word p of the burst takes output bits 96p to 96p+95, where bit 0
is the first bit output after the load. Symbol i of the word (0 to 47) takes the 2-bit code {b[2i], b[2i+1]}
(b[2i] is the MSB) from the word's 96 bits. Codes map to levels in Gray order.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Code
     - 00
     - 01
     - 11
     - 10
   * - Level
     - -24
     - -8
     - +8
     - +24

With the reset seed ``0x7FFFFFFF``, symbols 0 to 13 of word 0 have code 00, and symbols 14 and 15 have codes 11
and 10. The reference advances only on burst words.

Period starts
-------------

At the first word of every period the block decides the weight changeover from the kind of the ending and the new
period and from the per-ONU valid and lock bits (64 of each).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Action
     - Taken when
   * - write-back
     - The ending period is a burst, it was not cancelled, and its ONU was not locked at any time from its first
       word to this word. The lanes store their weights in the ONU's rows, and valid[ONU] is set at this word.
   * - load
     - The new period is a burst of ONU u, lock[u] is 0, and valid[u] is 1 or the write-back above is to u. A
       burst that follows a burst of its own ONU therefore starts from the rows just written back.
   * - defaults
     - The new period is a burst and no load is taken. The burst starts from the trained default weights.

The decision uses the valid and lock bits as they stood before any command executed in the same cycle. The lanes
carry out the changeover during the first words of the new period. Words 0 to 9 use the weights as they were after
the last update of the ending period. With a load, row r of both macros (see *Weight store*) is in use from word
10+r, so words 10 to 12 use a mix of old and loaded weights and word 13 uses the loaded set. With defaults, the
default weights are in use from word 14. Otherwise the weights stay as they are. Adaptation starts at word 16. An
idle or cancel period keeps the weights that the lanes hold.


Register port
=============

Transfers and responses
-----------------------

The port is an AHB-Lite subordinate. A transfer starts at an edge with ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` at 1. Only word accesses are served. An OKAY response takes no wait state. An ERROR response takes
two cycles. In the first data-phase cycle ``ahb_hreadyout`` is 0 and ``ahb_hresp`` is 1, and in the second both are
1. A transfer that ends with ERROR has no effect. Outside these two cycles ``ahb_hreadyout`` is 1 and ``ahb_hresp``
is 0.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - ERROR cause
     - Note
   * - address not in the register map
     - All 12 address bits are decoded, so 0x018, 0x01C and 0x030 up are unmapped.
   * - ``ahb_hsize`` other than 2
     -
   * - ``ahb_haddr[1:0]`` not 0
     -
   * - address phase while the fabric domain's synchronized reset is asserted
     - Also sets STATUS.EARLY, see *Resets*.
   * - data phase while the fabric domain's synchronized reset is asserted
     - The transfer is not performed, and EARLY is not set.
   * - CMD write while BUSY is 1
     - BUSY as it stands in the write's address phase. Also while the automatic CONFIG is in flight.
   * - CMD write while LINE_RST is 1
     - LINE_RST as it stands in the write's address phase.
   * - CMD write whose address phase falls in the data phase of a CMD write that issues a command
     - BUSY is set only at the end of that data phase, so back-to-back CMD writes are refused this way.

Writes to read-only registers and fields are ignored with OKAY, and unused bits read 0. A read returns the
registers as they stand in its data phase, so a read that directly follows a write sees the written value (a STATUS
read directly after a CMD write that issues a command returns BUSY 1).

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 16 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4E455131
     - Block identifier.
   * - 0x004
     - STATUS
     - RO, W1C
     - see fields
     - [0] BUSY, [1] DROPPED, [2] EARLY, [3] LINE_RST.
   * - 0x008
     - SEED
     - RW
     - 0x7FFFFFFF
     - [30:0] PRBS seed.
   * - 0x00C
     - GEAR
     - RW
     - generated defaults
     - [3:0] early gear, [7:4] late gear, [11:8] decision-directed gear, [27:16] LATE_START.
   * - 0x010
     - CMD
     - RW, a write issues
     - 0
     - [3:0] opcode, [6:4] lane, [7] macro, [13:8] ONU, [15:14] row, [17:16] slice.
   * - 0x014
     - RDATA
     - RO
     - 0
     - Result of the last completed READ_ROW or READ_STATUS.
   * - 0x020, 0x024, 0x028, 0x02C
     - WDATA0 to WDATA3
     - RW
     - 0
     - Row staging. WDATAk holds row bits 32k+31:32k. Row bits 127:126 are always written as 0, and WDATA3
       bits 31:30 read back as written.

The GEAR reset values are the generated constants ``GEAR_EARLY_DEFAULT``, ``GEAR_LATE_DEFAULT``,
``GEAR_DD_DEFAULT`` and ``LATE_START_DEFAULT`` (3, 4, 6 and 160). Gears range from 0 to 15.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 66

   * - Bit
     - STATUS field
     - Access
     - Meaning
   * - 0
     - BUSY
     - RO
     - A command is in flight, including the automatic CONFIG. Reset value 0.
   * - 1
     - DROPPED
     - W1C
     - A pending command was dropped by a line reset. Its outcome is unknown, because a lane may have carried it
       out just before the reset. A command whose result is seen in the cycle in which the fabric domain first
       sees the line domain not ready completes instead, without DROPPED. Reset value 0.
   * - 2
     - EARLY
     - W1C
     - A transfer had its address phase during the fabric domain's synchronized reset. The fabric reset does not
       clear it. It is cleared while both domains are in reset, and a set in the same cycle wins.
   * - 3
     - LINE_RST
     - RO
     - The fabric domain does not see the line domain ready, or owes it the automatic CONFIG. It is 1 during a
       line reset and its hold-off, while the line domain waits after a fabric reset, and after any reset of
       either domain or of both until the automatic CONFIG is issued, when it falls as BUSY rises. Reset value 1.

When a W1C write and the event that sets the bit fall in the same cycle, the bit stays 1.

Commands
--------

A write to CMD with opcode 1 to 8 issues a command and sets BUSY at the end of its data phase. The command's
fields, WDATA0 to WDATA3, SEED and GEAR are captured when it is issued, so later writes to those registers apply to
the next command. Commands run one at a time. BUSY clears when the result has returned, and a READ_ROW or
READ_STATUS result is in RDATA from that cycle on. Without a reset, BUSY clears within 32 ``fab_clk`` cycles of the
CMD write's data phase. RDATA is cleared by the fabric reset and keeps its value when a read is dropped.

.. list-table::
   :header-rows: 1
   :widths: 6 16 50 28

   * - Op
     - Name
     - Effect
     - Result
   * - 1
     - WRITE_ROW
     - Writes WDATA0 to WDATA3 as one 128-bit row of the given lane, macro, ONU and row. Valid and lock bits are
       unchanged.
     - none
   * - 2
     - READ_ROW
     - Reads that row.
     - slice of the row, bits 32s+31:32s, in RDATA
   * - 3
     - SET_VALID
     - valid[ONU] = 1, lock[ONU] = 0.
     - none
   * - 4
     - CLEAR_VALID
     - valid[ONU] = 0.
     - none
   * - 5
     - LOCK
     - lock[ONU] = 1, valid[ONU] = 0.
     - none
   * - 6
     - CONFIG
     - SEED and GEAR to the line domain. The gears apply from the next word, the seed from the next burst's first
       word.
     - none
   * - 7
     - READ_STATUS
     - Takes the line status word.
     - line status word in RDATA
   * - 8
     - CLEAR_STATUS
     - Clears bits 17:0 of the line status word.
     - none
   * - 0, 9 to 15
     - none
     - The value is written to CMD, but nothing is issued and BUSY stays 0.
     - none

Fields that a command does not use are ignored. To load an ONU's weights, software issues LOCK, writes all 64 rows
(8 lanes, 2 macros, 4 rows) and then issues SET_VALID, which releases the lock.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Line status word
   * - 15:0
     - Dropped-entry count, saturating.
   * - 16
     - Sticky, an entry was dropped.
   * - 17
     - Sticky, a burst had a preamble shorter than 16 words. Dropped entries never set it.
   * - 18
     - valid[ONU] for the ONU field of the command.
   * - 19
     - lock[ONU] for the ONU field of the command.
   * - 20
     - A CONFIG has arrived since the line reset.
   * - 21
     - A ``map_sync`` has been accepted since the line reset.
   * - 31:22
     - Read as 0.

Status bits change one edge after their event. For an entry dropped at check edge m, bits 15:0 and 16 change at
edge m+1. For a short burst whose first word is sampled at edge n, bit 17 is set at edge n+1. Bit 21 is 1 from the
edge that accepts ``map_sync``, together with ``map_ready``. A drop in the same cycle as CLEAR_STATUS still counts,
so the count becomes 1 and bit 16 stays set.


Resets
======

Timing
------

Let edge a be the first edge at which a reset port is sampled low, and edge r the first edge at which it is
sampled high again (r >= a+2).

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - Line domain
     - Fabric domain
   * - minimum low time at the port
     - 2 ``line_clk`` cycles
     - 2 ``fab_clk`` cycles
   * - registers held in reset
     - edges a+3 to r+17
     - edges a+2 to r+1
   * - first edge of normal operation
     - r+18
     - r+2
   * - requests accepted from
     - ``map_sync`` at edge r+18
     - a transfer with address phase at edge r+2

Each reset passes two synchronizer stages. The line domain's reset also passes a counter that holds it for 16
cycles after the synchronizer releases it, which adds one edge at its start. Even at the shortest pulse it spans 17
line edges (16.4 ns), more than six fabric cycles, so the fabric domain always sees it. After edge a+2 of a line
reset ``map_ready`` is 0, so that no entry is transferred at an edge at which the line registers are held in reset.
After edge a+3 ``sym_valid``, ``sym_first`` and ``sym_train`` are 0, and at every edge from a+3 to r+17 the lanes
load the default weights.

In the fabric domain a transfer with its address phase at edge a or earlier gets its normal response. A register
that it writes is then cleared by the reset, and a command that it issues may or may not be carried out. A transfer
with its address phase at edge a+1 meets the reset in its data phase and ends with ERROR. Transfers with their
address phase at edges a+2 to r+1 end with ERROR and set EARLY. From edge r+2 transfers are served, but a CMD write
ends with ERROR until LINE_RST is 0. After any reset software polls LINE_RST before writing CMD.

After a line reset the line domain signals that it is ready at edge r+26, eight cycles after its first normal edge,
and LINE_RST falls within four fabric cycles after that, in the cycle in which the automatic CONFIG is issued and
BUSY rises. After a fabric reset the line domain signals ready eight line cycles after it sees the fabric reset
end, and LINE_RST falls in the same way. At power-on both reset ports must be low together for at least 4 ``fab_clk``
cycles with both clocks running, so that EARLY is cleared.

One domain alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - line alone
     - The queue, ``line_time`` and the running period are cleared without write-back, and the adaptation of that
       burst is lost. Every valid and lock bit, the dropped-entry count, the status bits and the line
       configuration return to their reset values, and the lanes hold the default weights. SRAM contents are kept,
       but a write-back cut by the reset can leave an ONU's rows mixed, which the cleared valid bit keeps out of
       use. A pending command is dropped, which clears BUSY and sets DROPPED, unless its result is seen in the
       same cycle (see STATUS bit DROPPED). The fabric domain then sends CONFIG by itself, and ``map_ready``
       stays 0 until it has arrived and a ``map_sync`` has been accepted.
   * - fabric alone
     - The register file returns to its reset values, EARLY excepted. Traffic, the queue and the valid and lock
       bits are not affected, and ``map_ready`` stays as it was. A command that the line domain has already
       accepted is carried out and its result is lost, and one not yet accepted is discarded. DROPPED is not set.
       Once the line domain is ready again, the fabric domain sends CONFIG by itself with the SEED and GEAR that
       the register file then shows, its reset values unless software has written them since. The line
       configuration takes them as from any CONFIG during a running burst.
   * - both
     - Everything above, EARLY is cleared, and the fabric domain sends CONFIG by itself once both domains are
       out of reset (see *When both resets meet*).

A reset of one domain never looks like a command or a completion in the other.

Configuration after a reset
---------------------------

After any reset of either domain or of both, in any order and overlap, the fabric domain sends CONFIG by itself,
so that the line domain is configured without a CMD write and ``map_ready`` can rise. The fabric reset, and the
fabric domain seeing the line domain go from ready to not ready, each leave the fabric domain owing the line domain
a CONFIG. It sends it when it owes it, sees the line domain ready (having seen it not ready since its own reset),
and has no command pending. The CONFIG carries the SEED and GEAR that the register file shows in the cycle it is
issued: their reset values after a fabric reset, unless software has written them since, and the values that
software last wrote after a line reset alone.

The automatic CONFIG keeps these properties:

* LINE_RST falls and BUSY rises in the same cycle, so no CMD write can slip in before it. LINE_RST stays 1 until
  it is issued.
* A CMD write while it is in flight ends with ERROR and has no effect. Software polls until BUSY is 0 and repeats
  the write.
* A line reset that drops it sets DROPPED, and it is sent again when the line domain is ready.
* It completes like a CONFIG from software: BUSY clears within 32 ``fab_clk`` cycles of its issue without a reset,
  and bit 20 of the line status word is 1 from its arrival until the next line reset.

Writes to SEED and GEAR while LINE_RST is 1 are accepted, so software that writes them before the automatic CONFIG
is issued has them carried by it. Software that writes them later issues CONFIG itself once LINE_RST and BUSY are
0. A CONFIG that repeats the line domain's values changes nothing in a running burst.

When both resets meet
---------------------

The table gives, for each order of resets, what the line domain holds once both domains are out of reset and the
automatic CONFIG has arrived, and what software sees in STATUS. In every case ``map_ready`` rises at the edge that
accepts a ``map_sync`` once the CONFIG has arrived, or when the CONFIG arrives if a ``map_sync`` has been accepted
since the last line reset, the queue permitting.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Resets
     - Line domain
     - Software
   * - line alone
     - SEED and GEAR as software last wrote them. Queue, valid and lock bits and line status cleared.
     - LINE_RST 1 from the reset until the CONFIG is issued, then BUSY 1 until it completes. DROPPED set if a
       command was pending and did not complete in the cycle in which the reset was seen.
   * - fabric alone
     - SEED and GEAR at the register file's reset values from the CONFIG on. Queue, valid and lock bits,
       line status and ``map_ready`` kept.
     - Register file at its reset values, EARLY excepted. LINE_RST 1 until the CONFIG is issued, then BUSY 1
       until it completes. DROPPED 0.
   * - both, line first, line last
     - SEED and GEAR at the register file's values when the CONFIG is issued: the reset values, or what software
       wrote after the fabric reset ended. Everything that a line reset clears is cleared.
     - As for the fabric reset alone. Writes to SEED and GEAR after the fabric reset and before LINE_RST falls
       travel with the CONFIG.
   * - both, line first, fabric last
     - As above.
     - As for the fabric reset alone.
   * - both, fabric first, line last
     - As above.
     - As for the fabric reset alone. LINE_RST stays 1 until the line domain is ready after the line reset.
   * - both, fabric first, fabric last
     - As above.
     - As for the fabric reset alone.
   * - fabric reset during the automatic CONFIG
     - The CONFIG in flight may or may not be carried out. A second CONFIG follows with the register file's
       values, its reset values unless written since, and is the last one.
     - BUSY cleared by the reset and DROPPED 0. LINE_RST 1 until the second CONFIG is issued, then BUSY 1
       until it completes.
   * - line reset during the automatic CONFIG
     - The CONFIG is sent again with the register file's values when the line domain is ready.
     - DROPPED set and BUSY cleared when the fabric domain sees the line domain not ready, unless the CONFIG's
       result is seen in that cycle. LINE_RST 1 until the CONFIG is sent again, then BUSY 1 until it completes.
   * - power-on
     - As for both resets: the reset values of SEED and GEAR.
     - As for the fabric reset alone, with EARLY cleared. Software need not send CONFIG.

Power-on is a reset of both domains (see *Timing*), so it needs no CONFIG from software. The EARLY bit still needs
the two resets low together, and only a reset of both clears it.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - CMD write while BUSY or LINE_RST, or directly after an issuing CMD write
     - ERROR, no effect.
   * - write to WDATA, SEED or GEAR while BUSY
     - Accepted. The command in flight keeps the values captured at its issue.
   * - register command and a weight changeover in a lane
     - The lane's SRAM access falls either before the changeover's write-back or after its load, never between
       them (see *Weight changeover*).
   * - WRITE_ROW or READ_ROW and a write-back or load of the same rows
     - Either order, as seen from software, because the crossing's delay is not fixed. A WRITE_ROW before the
       write-back is overwritten by it, one after it lands on top. A WRITE_ROW to the new ONU's rows is loaded or
       not. Software uses LOCK to avoid this.
   * - valid-bit command and write-back
     - The write-back sets the valid bit at the first word of the new period. A valid-bit command executed in
       that cycle wins, and the load decision of that cycle uses the bits as they were before the command.
       Otherwise the later one wins, in an order that is free as seen from software.
   * - LOCK and a burst of that ONU
     - A burst running when LOCK executes is not written back. A burst starting while the ONU is locked starts
       from the defaults and is not written back, even if SET_VALID executes before it ends. A write-back
       decided before LOCK executes ends before any row command issued after LOCK completes reaches the SRAMs,
       so rows written after LOCK are never overwritten.
   * - CONFIG and a running burst
     - The gears change for the words after execution, and which word is first is free. The seed applies from the
       next burst.
   * - CLEAR_STATUS and a dropped entry in the same cycle
     - The drop counts after the clear.
   * - map transfer with 4 entries queued
     - ``map_ready`` is 0 and no transfer takes place.
   * - map transfer at the same edge as ``map_sync``
     - The entry is queued after the discard and its start counts in the new word time.
   * - ``map_sync`` while entries are queued
     - All queued entries are discarded and the running period goes on. A cancel marker that is waiting for its
       start stays and takes effect at once (still no earlier than 16 words after the running period's first
       word), so the burst it ends is not written back.
   * - ``map_sync`` while the line domain is in reset
     - Ignored.


Lane ``neq_lane``
=================

The lane is hardened once and placed eight times (``u_lane0`` to ``u_lane7``). Its parameter ``TAPS`` is 12 and is
never overridden. Lane k receives the window of samples 6k-4 to 6k+7 of the word, where negative indices are
samples of the previous word (index + 48) and 48 and 49 are samples 0 and 1 of the next word. Taps 0 to 3 are past
samples, taps 4 to 9 the current samples 0 to 5 and taps 10 and 11 the following samples. The skip taps of output
neuron j are taps 3+j, 4+j and 5+j. The lane returns the soft symbols of samples 6k to 6k+5 on
``sym_data[36k+35:36k]`` of the top.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 7 9 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``line_clk``
     - in
     - 1
     -
   * - ``line_rst_n``
     - in
     - 1
     - Synchronous active-low reset from the top's reset synchronizer.
   * - ``win_data``
     - in
     - 72
     - Window (6*TAPS bits). Bits 6i+5:6i hold tap i, which is sample 6k-4+i.
   * - ``win_ref``
     - in
     - 12
     - Reference codes of the six current samples, bits 2j+1:2j for symbol 6k+j.
   * - ``ctl_train``
     - in
     - 1
     - Error against the reference.
   * - ``ctl_adapt``
     - in
     - 1
     - The word's error updates the weights.
   * - ``ctl_slot``
     - in
     - 2
     - Neuron pair to update (0, 1 or 2).
   * - ``ctl_gear``
     - in
     - 4
     - Gear of the update.
   * - ``ctl_start``
     - in
     - 1
     - First word of a new period.
   * - ``ctl_onu``
     - in
     - 6
     - With ``ctl_start``, ONU of the new period (0 for idle and cancel periods).
   * - ``ctl_store``
     - in
     - 1
     - With ``ctl_start``, write the weights back to the lane's current ONU.
   * - ``ctl_load``
     - in
     - 1
     - With ``ctl_start``, load the rows of ``ctl_onu``.
   * - ``ctl_defaults``
     - in
     - 1
     - With ``ctl_start``, load the default weights.
   * - ``cfg_req``
     - in
     - 1
     - Register access request, held with its fields until ``cfg_ack``.
   * - ``cfg_write``
     - in
     - 1
     - 1 writes a row, 0 reads a slice.
   * - ``cfg_macro``, ``cfg_onu``, ``cfg_row``, ``cfg_slice``
     - in
     - 1, 6, 2, 2
     - Row address and read slice.
   * - ``cfg_wdata``
     - in
     - 128
     - Row to write. Bits 127:126 are written as 0.
   * - ``cfg_ack``
     - out
     - 1
     - One-cycle pulse when the access is done.
   * - ``cfg_rdata``
     - out
     - 32
     - Slice read, valid with ``cfg_ack`` and held until the next read.
   * - ``sym_data``
     - out
     - 36
     - Six soft symbols from register L7, symbol j in bits 6j+5:6j.
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - As at the top. ``scan_en`` is the test enable of the lane's clock gates, and ``scan_mode`` holds the
       SRAM enables low.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - Two chains, stitched after placement. ``scan_out`` is tied to 0 in the RTL.

Word timing
-----------

``win_data``, ``win_ref`` and every ``ctl_*`` input of one word are presented in the same cycle and captured
together by register L0 at edge m. The word's soft symbols leave register L7 after edge m+7 and are captured by
the top at edge m+8. Flags travel with their word inside the lane. The period fields (``ctl_onu``, ``ctl_store``,
``ctl_load`` and ``ctl_defaults``) are taken with ``ctl_start`` and kept until the next one.

The top guarantees that ``ctl_start`` comes at least 16 words after the previous one, that at most one of
``ctl_load`` and ``ctl_defaults`` is set, and that ``ctl_adapt`` is 0 for the word with ``ctl_start`` and the 15
words after it. A word with ``ctl_adapt`` updates neuron pair ``ctl_slot`` from its own error and inputs, and the
new weights are first used by the fifth word after it. At a ``ctl_start`` the lane writes back (``ctl_store``) the
weights as they stand after the previous period's last update, to the current ONU, which is the ``ctl_onu`` of the
previous ``ctl_start``.

While ``line_rst_n`` is 0 the lane loads the default weights at every edge and abandons a changeover or register
access in progress. SRAM contents are kept.

Weight changeover
-----------------

Let cycle B be the cycle that ends with the edge loading a period's first word into L5, so ``ctl_start`` was
captured at L0 by the edge that ends cycle B-5, and word k of the period is read at L5 in cycle B+k. Step k of the
changeover is cycle B+k. An SRAM access in a cycle takes effect at the edge that ends it, and a weight register
written in a cycle is in use from the next one.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Cycle
     - Word at L5
     - Action
   * - B
     - 0
     - The period fields are copied for the changeover, because the next ``ctl_start`` can be captured at L0
       by the edge that ends B+11.
   * - B to B+3
     - 0 to 3
     - Updates from the old period's last words (read at L5 up to B-1) are written. New words have adapt 0.
   * - B+4 to B+7
     - 4 to 7
     - With ``ctl_store``, row r of both macros is written from the weight registers to the current ONU at B+4+r.
   * - B+8 to B+11
     - 8 to 11
     - With ``ctl_load``, row r of both macros of ``ctl_onu`` is read at B+8+r.
   * - B+9 to B+12
     - 9 to 12
     - The read data of row r goes straight into the weight registers at the end of B+9+r.
   * - B+13
     - 13
     - With ``ctl_defaults`` the weight registers take the defaults at the end of the cycle. The current ONU takes
       ``ctl_onu``.
   * - B+14, B+15
     - 14, 15
     - Spare. The new weights are in use, with adapt 0.
   * - B+16
     - 16
     - First word that may adapt, and the earliest first word of the next period.

Register access
---------------

The top raises ``cfg_req`` only with its fields stable, keeps them until ``cfg_ack`` and drops ``cfg_req`` in the
cycle after ``cfg_ack``. An access starts in the first cycle with ``cfg_req`` at 1 that is not step 3 to 10 of a
changeover and is not the ``cfg_ack`` cycle of the previous access. The SRAM is accessed in the cycle after the
start, read data is captured in the next cycle, and ``cfg_ack`` is 1 in the third cycle after the start. So an access
that is not held off is acknowledged 3 cycles after ``cfg_req`` rises, and one that is held off at most 11 cycles
after. Because the changeover uses the SRAMs only in B+4 to B+11, a register access is never between a write-back
and its load, and back-to-back 16-word periods cannot starve it.

Weight store
------------

Each lane holds two ``fakeram_256x128`` macros. The address is {ONU[5:0], row[1:0]}, so an ONU has 4 rows in each
macro. Macro m holds output neurons 3m, 3m+1 and 3m+2. Weight i (0 to 11) of local neuron n (0 to 2) has list index
12n+i, and row r holds list indices 9r to 9r+8, index 9r+q in bits 14q+13:14q. Bits 127:126 are 0.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Row
     - Contents of macro m (n is the local neuron, i the input)
   * - 0
     - n0 i0 to i8
   * - 1
     - n0 i9 to i11, n1 i0 to i5
   * - 2
     - n1 i6 to i11, n2 i0 to i2
   * - 3
     - n2 i3 to i11

Inputs 0 to 7 are the second hidden layer's outputs, inputs 8 to 10 the skip taps at current samples j-1, j and
j+1, and input 11 the bias. Weights are 14-bit two's complement values.
