Interface and behaviour of mendipite-acq
========================================

mendipite-acq searches a snapshot of GPS L1 C/A signal for satellites. Software
captures up to 8 ms of samples from the RF front end (or writes a snapshot over
AXI4-Lite), sets a range of PRNs and code-phase blocks, and starts a search.
The block tests 64 code phases by 64 Doppler bins per pass, ranks the best cell
of every PRN by its peak-to-floor ratio, and at the end of the search sends the
candidates above a threshold to the tracking channels on the candidate link.
This document gives everything that can be seen at the ports and registers,
with the arithmetic exactly enough for a bit-exact reference model.

Ports
-----

Top level, ``mendipite_acq``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== =========== ====================================================
Port                Dir   Width  Clock       Function
=================== ===== ====== =========== ====================================================
``clk``             in    1                  core clock, 120 MHz
``rst_n``           in    1      async       core reset, active low
``axi_aclk``        in    1                  AXI clock, 60 MHz, rising edges aligned with every
                                             second rising edge of ``clk``
``axi_aresetn``     in    1      async       AXI reset, active low
``sample_clk``      in    1                  sample clock from the RF front end, 16.384 MHz,
                                             asynchronous to ``clk``. It may stop while
                                             ``sample_rst_n`` is high, and a capture then waits
                                             for samples until ``ABORT``
``sample_rst_n``    in    1      async       sample-domain reset, active low
``sample_data``     in    2      sample_clk  bit 1 sign (1 = negative), bit 0 magnitude
``s_axi_*``         both         axi_aclk    AXI4-Lite slave, 16-bit address, 32-bit data, no
                                             AxPROT (see `AXI4-Lite slave`_)
``irq``             out   1      clk         level interrupt
``cand_valid``      out   1      clk         candidate link, valid
``cand_ready``      in    1      clk         candidate link, ready
``cand_data``       out   48     clk         candidate (see `Candidate link`_)
``scan_mode``       in    1                  1 in every test mode
``scan_en``         in    1                  scan shift enable
``scan_in``         in    20                 chain inputs: 0 to 15 tile chains (tile t owns
                                             4t to 4t+3), 16 and 17 ``clk``, 18 ``axi_aclk``,
                                             19 ``sample_clk``
``scan_out``        out   20                 chain outputs, numbered as ``scan_in``
=================== ===== ====== =========== ====================================================

The AXI4-Lite signals are ``s_axi_awaddr[15:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[15:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``.

Partition, ``acq_tile``
~~~~~~~~~~~~~~~~~~~~~~~

Every port is on ``clk``. Every input except ``clk``, ``rst_n``, ``scan_mode``
and ``scan_en`` is registered just inside the pin, and both outputs come
straight from flops.

===================== ===== ====== ========================================================
Port                  Dir   Width  Function
===================== ===== ====== ========================================================
``clk``               in    1      core clock
``rst_n``             in    1      reset, active low, released synchronously to ``clk``
``bc_valid``          in    1      ``bc_sample`` carries two samples of a pass
``bc_pass_start``     in    1      with ``bc_valid``: the first two samples of a pass
``bc_readout_en``     in    1      with ``bc_pass_start``: send this pass's readout
``bc_sample``         in    8      bits 3:0 sample 2c, bits 7:4 sample 2c+1
``bc_replica``        in    2      bit 0 replica for sample 2c, bit 1 for 2c+1; valid in
                                   every cycle, passes included
``cfg_shift``         in    4      readout shift, static during a search
``rd_valid``          out   1      ``rd_power`` carries one readout value
``rd_power``          out   20     readout value
``scan_mode``         in    1      1 in every test mode
``scan_en``           in    1      scan shift enable
``scan_in``           in    4      chain inputs, all on ``clk``
``scan_out``          out   4      chain outputs
===================== ===== ====== ========================================================

The tile's parameter ``LANES`` is 16. The code phases tested per pass are
P = 4 x ``LANES`` = 64, and a PRN has 2,048 / P = 32 phase blocks.

Datapath
--------

The arithmetic below is exact. All values are two's complement integers,
``>>`` is a logical and ``>>>`` an arithmetic shift right, and ``floor`` rounds
toward minus infinity.

Two-bit values
~~~~~~~~~~~~~~

A two-bit value (sign s, magnitude m) stands for (1 + 2m) when s = 0 and
-(1 + 2m) when s = 1, so its values are +1, +3, -1 and -3. Input samples on
``sample_data`` and the snapshot's I and Q components use this code.

Front end
~~~~~~~~~

The front end runs only during a capture, and every one of its states starts
from zero at the capture's first input sample x[0]. Input sample i has the
carrier phase phi[i] = (i x ``CARRIER_STEP``) mod 2^32, and with
u = phi[i] >> 29 it is mixed as

    I[i] = x[i] x COS[u],   Q[i] = -x[i] x SIN[u]

with COS = (2, 1, -1, -2, -2, -1, 1, 2) and SIN = (1, 2, 2, 1, -1, -2, -2, -1).
Eight mixed samples are summed into one output sample (16.384 to 2.048 Msps):
output sample o has SI = I[8o] + ... + I[8o+7] and SQ likewise, each in
-48..48. Each sum is requantized to a two-bit value with sign (S < 0) and
magnitude (abs(S) >= ``FE_THRESHOLD``). Output sample o is snapshot sample o.

Snapshot
~~~~~~~~

A snapshot sample is 4 bits: bit 3 I sign, bit 2 I magnitude, bit 1 Q sign,
bit 0 Q magnitude. Sample n lies in snapshot word w = n / 16 at bits
4(n mod 16)+3 to 4(n mod 16). Words 0 to 511 are in the first SRAM and words
512 to 1,023 in the second. A snapshot of L ms (L = 1 to 8) holds the samples
n = 0 to 2,048L - 1 in words 0 to 128L - 1. Software sees word w at byte
addresses 0x2000 + 8w (bits 31:0) and 0x2000 + 8w + 4 (bits 63:32).

Replica
~~~~~~~

C[0..1022] is the C/A code of the PRN in test (G1 = 1 + x^3 + x^10,
G2 = 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10, both started at all ones,
C = G1 output xor the PRN's two G2 phase-selector taps, IS-GPS-200 Table 3-Ia;
PRN 1 starts 1100100000). A chip c stands for the value +1 when c = 0 and -1
when c = 1.

For the pass of PRN p and phase block b, the code generator makes the stream
g[i], i = 0, 1, 2, ..., of one chip per snapshot sample. It starts at code
sample k0 = (P x b - P) mod 2048, with chip index j[0] = floor(k0 x 1023 / 2048)
and code NCO fraction f[0] = (k0 x 1023 x 2^21) mod 2^32, and steps by
``CODE_STEP`` per sample:

    g[i] = C[j[i] mod 1023],   f[i+1] = (f[i] + CODE_STEP) mod 2^32,
    j[i+1] = j[i] + carry of that addition

At the reset value of ``CODE_STEP`` (1023 x 2^21) the replica repeats every
2,048 samples, and g[i] is the code at sample (k0 + i) mod 2048.

The pass tests the P lanes d = 0 to P - 1, where lane d is lane j = d mod
``LANES`` of tile t = d / ``LANES``. Lane d correlates snapshot sample n with
g[n + P - d], that is, code phase

    phase(b, d) = (P x b - d) mod 2048

at the reset value of ``CODE_STEP``. A satellite whose received code is
C at sample (n + phase) mod 2048 therefore peaks in lane d of the block b with
phase(b, d) equal to that phase.

Partial correlations
~~~~~~~~~~~~~~~~~~~~

For lane d, millisecond m = 0 to L - 1 and slot u = 0 to 63, with
n = 2048m + 32u + i:

    PI[d][m][u] = sum over i = 0..31 of sI[n] x r[d][n]
    PQ[d][m][u] = sum over i = 0..31 of sQ[n] x r[d][n]

where sI and sQ are the sample's two-bit values and r[d][n] = +1 for
g[n + P - d] = 0 and -1 otherwise. Each partial lies in -96..96.

FFT
~~~

For each lane and millisecond, the 64 partials x[u] = PI + j PQ go through
this radix-2^2 decimation-in-frequency transform, with no scaling:

.. code-block:: text

   fft(x):                        # N = len(x) = 64, 16, 4, 1
     if N == 1: return x
     Q = N / 4
     for n3 in 0..Q-1, k1 in {0, 1}, k2 in {0, 1}:
       a = x[n3]     + (-1)^k1 x[n3 + 2Q]
       b = x[n3 + Q] + (-1)^k1 x[n3 + 3Q]
       h = a + (-j)^(k1 + 2 k2) b
       y[k1 + 2 k2][n3] = rotate(h, n3 (k1 + 2 k2), N)
     X[r + 4 k3] = fft(y[r])[k3]   for r in 0..3, k3 in 0..Q-1

   rotate(h, m, N):
     if m == 0: return h
     c = floor(4096 cos(2 pi m / N) + 0.5)
     s = floor(-4096 sin(2 pi m / N) + 0.5)
     return ((h.re c - h.im s + 2048) >>> 12) + j ((h.re s + h.im c + 2048) >>> 12)

Every intermediate component fits in 16 bits. Bin k (0 to 63) stands for a
carrier offset of k kHz for k < 32 and (k - 64) kHz otherwise, relative to
the carrier NCO.

Power, accumulation and readout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power of a bin is re^2 + im^2. The accumulator adds the powers of the L
milliseconds of a pass, A[d][k] = sum over m of power, in 32 bits (it cannot
overflow, since 8 x 2 x 8,690^2 < 2^31). The first millisecond of a pass
writes its power without adding and reads out the sum that the previous pass
left:

    R = min(A >> cfg_shift, 2^20 - 1)

A tile sends its readout as ``LANES`` x 64 = 1,024 values on ``rd_valid`` and
``rd_power``, lane j = 0 to ``LANES`` - 1 in turn, and in each lane the bins in
the FFT's output order, k = bitreverse6(e) for e = 0 to 63. The readout
index q = 64j + e therefore names lane j and bin bitreverse6(e). The values
need not come in consecutive cycles, but all four tiles send theirs in the
same cycles, since they run on one broadcast. A pass's readout comes out during
the first millisecond of the next pass at the tile, so the readout of a pass
is sent only if the next pass carries ``bc_readout_en`` = 1.

Candidate selection
~~~~~~~~~~~~~~~~~~~

A cell is one readout value, named by PRN p, block b, tile t and readout index
q. The cells of PRN p are those of its blocks ``BLOCK_FIRST`` to
``BLOCK_LAST``, cells(p) = 4 x 1,024 x (``BLOCK_LAST`` - ``BLOCK_FIRST`` + 1)
of them (131,072 for all 32 blocks). The candidate unit keeps for each PRN:

- the sum S of R over all its cells (38 bits);
- the peak, the largest R, and its cell. Cells are taken in the order block,
  then readout index q, then tile t, and a later cell replaces the peak only
  if its R is strictly larger.

When the last block's readout of a PRN has arrived, the PRN's entry is formed:

- ``prn`` = p - 1 (5 bits), ``phase`` = phase(b, ``LANES`` x t + q / 64)
  (11 bits), ``bin`` = bitreverse6(q mod 64) (6 bits);
- ``ratio`` = floor(peak x cells(p) x 256 / S), a peak-to-floor ratio with 8
  fractional bits, or 0 when S = 0. Since the peak is one of the cells of S,
  the ratio is at most cells(p) x 256 = 2^25 and always fits the 26-bit field.

The entry is inserted into a list of at most 16 entries kept in decreasing
ratio. An entry of equal ratio goes after those already in the list. When the
list is full, the new entry is dropped if its ratio is not larger than the last
entry's, and otherwise the last entry is dropped. A search starts with an empty
list.

Candidate link
~~~~~~~~~~~~~~

When the last PRN's entry has been inserted, the entries whose ratio is larger
than ``THRESHOLD`` are sent on the link in list order, strongest first, one
per transfer. A transfer happens in a cycle with ``cand_valid`` and
``cand_ready`` both 1. While ``cand_valid`` is 1 and ``cand_ready`` is 0,
``cand_data`` holds. ``cand_valid`` is 0 outside the sending phase.

========== ====== ========================================
Bits       Field  Meaning
========== ====== ========================================
47:43      prn    PRN - 1
42:32      phase  code phase in samples, 0 to 2,047
31:26      bin    Doppler bin k
25:0       ratio  peak-to-floor ratio, 8 fractional bits
========== ====== ========================================

A lockstep mismatch stops the sending (`Lockstep check`_). After a mismatch
in cycle t, at most one candidate is transferred in cycle t or later, and it
was raised no later than cycle t+1. That candidate belongs to a search whose
results are invalid, so the chip must discard a candidate transferred in the
cycle that sets ``LOCKSTEP_ERROR`` or later.

Search
------

A search runs PRN ``PRN_FIRST`` + 1 to ``PRN_LAST`` + 1, and for each PRN the
blocks ``BLOCK_FIRST`` to ``BLOCK_LAST``, one pass each. Each pass replays the
snapshot's L = ``SNAP.LENGTH`` + 1 milliseconds, two samples a cycle, and
passes follow back to back every L x 1,024 + 64 cycles (8,256 cycles at 8 ms).
The first pass of a search does not send its readout (``bc_readout_en`` = 0),
because the accumulators hold an earlier search's sums or nothing. A search
ends with one more pass of one millisecond that only reads out the last real
pass. The readout of a pass arrives during a later pass, so every pass's tag
(PRN, block) is queued in the top and taken when its readout starts.

At the start the search copies ``PRN_RANGE``, ``BLOCK_RANGE``, ``CODE_STEP``,
``READOUT_SHIFT``, ``THRESHOLD`` and ``SNAP.LENGTH``; later writes to them
act on the next search. The search is busy from its start until the last
candidate has been accepted on the link, or until the last insertion when no
entry is above the threshold. ``SEARCH_BUSY`` falls, and ``SEARCH_DONE`` is
set, 5 cycles after the cycle of the last transfer (or of the last insertion
when nothing is sent). An ``ABORT`` (`Collisions`_) or a stop of the lockstep
check (`Lockstep check`_) ends a search early, without ``SEARCH_DONE``.

A search's start and end take these times in ``clk`` cycles, whatever the
other settings. The insertion's cycle is the last one before the list and
``CAND_COUNT`` show the entry.

============================================ ========================================
Interval                                     Cycles
============================================ ========================================
From the ``axi_aclk`` edge that takes the    42 + j[0], where j[0] is the first
``SEARCH_START`` write to the first cycle    pass's start chip (`Replica`_), so at
of the first pass's broadcast                most 1,033 (``BLOCK_FIRST`` = 0). A
                                             start within 24 cycles of the end of an
                                             aborted search takes the larger of that
                                             and the wait for the aborted pass to
                                             end, which is at most 66
From the last cycle of the readout pass's    1,186
broadcast to the last insertion
From the last insertion to the first         3, and 3 from each transfer to the next
candidate raised                             raise
============================================ ========================================

A capture of ``CAPTURE.LENGTH`` + 1 ms takes 16,384 input samples a
millisecond. Its first input sample is the first sample of the first word that
the sample FIFO delivers after the start. Because that word crosses an
asynchronous clock boundary, where the capture begins in the input stream is
not fixed, but it always begins at a multiple of four input samples, counted
from the first sample taken after the sample domain leaves reset
(``sample_rst_n`` or ``rst_n``). At its end
``SNAP`` becomes valid with the captured length, and ``CAPTURE_DONE`` is set.
Samples that arrive outside a capture are dropped.

Registers
---------

Registers are 32 bits at word-aligned addresses (the low two address bits are
ignored). Writes honour ``s_axi_wstrb`` byte by byte. Bits not listed read as 0
and ignore writes. A write to an RO register is answered OKAY and changes
nothing. W1C bits clear where 1 is written, W1S bits act where 1 is
written and read as 0.

======= ================= ===== ============ ==========================================================
Offset  Name              Type  Reset        Fields
======= ================= ===== ============ ==========================================================
0x0000  ``ID``            RO    0x4D410102   revision of the register map and its behaviour
0x0004  ``CTRL``          W1S   0            bit 0 ``SEARCH_START``, bit 1 ``CAPTURE_START``,
                                             bit 2 ``ABORT``
0x0008  ``STATUS``        RO    0            bit 0 ``CAPTURE_BUSY``, bit 1 ``SEARCH_BUSY``,
                                             bit 2 ``LINK_BUSY`` (sending candidates),
                                             bit 3 ``OUT_OF_STEP`` (stopped by the lockstep check)
0x000C  ``IRQ_STATUS``    W1C   0            bit 0 ``CAPTURE_DONE``, bit 1 ``SEARCH_DONE``,
                                             bit 2 ``START_REJECTED``, bit 3 ``CAPTURE_LOST``,
                                             bit 4 ``WINDOW_REJECTED``, bit 5 ``LOCKSTEP_ERROR``
0x0010  ``IRQ_ENABLE``    RW    0            bits 5:0 enable the ``IRQ_STATUS`` bits
0x0014  ``SNAP``          RW    0            bits 2:0 ``LENGTH`` (ms - 1), bit 8 ``VALID``
0x0018  ``CAPTURE``       RW    7            bits 2:0 ``LENGTH`` (ms - 1)
0x001C  ``CARRIER_STEP``  RW    0x40000000   carrier NCO step per input sample
0x0020  ``CODE_STEP``     RW    0x7FE00000   code NCO step per snapshot sample (1023 x 2^21)
0x0024  ``FE_THRESHOLD``  RW    8            bits 5:0 requantizer threshold
0x0028  ``PRN_RANGE``     RW    0x1F00       bits 4:0 ``PRN_FIRST``, bits 12:8 ``PRN_LAST``
                                             (PRN - 1)
0x002C  ``BLOCK_RANGE``   RW    0x1F00       bits 4:0 ``BLOCK_FIRST``, bits 12:8 ``BLOCK_LAST``
0x0030  ``READOUT_SHIFT`` RW    4            bits 3:0, driven to the tiles' ``cfg_shift``
0x0034  ``THRESHOLD``     RW    0x600        bits 25:0, ratio with 8 fractional bits
0x0038  ``CAND_COUNT``    RO    0            bits 4:0, entries in the list (0 to 16)
0x003C  ``LOCKSTEP_TEST`` RW    0            bits 3:0, bit t inverts tile t's valid at the lockstep
                                             check; bit 4 ``NO_STOP``, a mismatch that the inversion
                                             makes does not stop the block
0x0080  ``CAND_LO[e]``    RO    0            entry e = 0 to 15 at 0x0080 + 8e: ``cand_data`` bits 31:0
0x0084  ``CAND_HI[e]``    RO    0            at 0x0084 + 8e: bits 15:0 are ``cand_data`` bits 47:32
0x2000  snapshot window   RW                 1,024 words of 64 bits, to 0x3FFF
======= ================= ===== ============ ==========================================================

``irq`` is 1 in the cycle after one in which a bit is 1 in both ``IRQ_STATUS``
and ``IRQ_ENABLE``.
Entries at or beyond ``CAND_COUNT`` read as 0. A write to ``SNAP`` sets the
snapshot's length and validity for data written through the window.

``ID`` names the register map and its behaviour, not the layout, and each
revision adds to the one before:

========== ================ ===============================================================
``ID``     Releases         Lockstep check
========== ================ ===============================================================
0x4D410100 up to 1.2        none. Bit 5 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` reads 0 and
                            ignores writes, and 0x003C lies outside the register map
                            (DECERR)
0x4D410101 1.3 to 2.0       ``LOCKSTEP_ERROR``, set by E alone, and ``LOCKSTEP_TEST`` bits
                            3:0. A mismatch is only reported. The search in progress runs
                            to its end and sends its candidates, and later starts are
                            accepted. ``STATUS`` bit 3 and ``LOCKSTEP_TEST`` bit 4 read 0
                            and ignore writes
0x4D410102 2.0 with the     ``LOCKSTEP_ERROR`` set by R or E, ``OUT_OF_STEP``, ``NO_STOP``
           metal revision   and the stop
========== ================ ===============================================================

R and E are defined in `Lockstep check`_. Release 2.0 is a new layout of
release 1.3's function, so without the metal revision it still reads
0x4D410101. The metal revision, which adds the stop in the metal layers alone,
reads 0x4D410102.

Lockstep check
--------------

The four tiles run on one broadcast, so their readout valids (``rd_valid``)
agree in every cycle. The top registers each tile's valid as it arrives and
compares the four. A single-event upset in one tile's control, which puts that
tile out of step, is seen this way. For a ``clk`` cycle t we write

- R(t) when the four registered valids are not all equal (neither 0000 nor
  1111),
- E(t) when they are not all equal after the test inversion, that is, the
  registered valids XOR ``LOCKSTEP_TEST`` bits 3:0.

``LOCKSTEP_ERROR`` is set in every cycle outside ``rst_n`` in which R or E
holds, and reads 1 from the next cycle on.

The stop
~~~~~~~~

A real mismatch leaves the search in an unknown state. The sequencer counts a
pass's readout from tile 0's valid alone, and that count is cleared only by
``rst_n``. After a tile has fallen out of step, every later search may hang or
report cell indices that are off by one, so the results of the search in
progress and of any later one are invalid. The block therefore stops at the
first mismatch and stays stopped until ``rst_n``:

    stop(t) = OUT_OF_STEP(t) or R(t) or (E(t) and not NO_STOP(t))

    OUT_OF_STEP(t+1) = stop(t)

A real mismatch stops the block whatever ``LOCKSTEP_TEST`` holds, while a
mismatch that only the test inversion makes stops it only when ``NO_STOP`` is
0. ``rst_n`` alone clears ``OUT_OF_STEP`` and is still the only recovery, so
software applies ``rst_n``, writes ``SNAP`` and starts the search again.

A stop in cycle t acts on the search as an ``ABORT`` written in cycle t does
(`Collisions`_), and a stop in a search's last cycle also withholds
``SEARCH_DONE``. It is repeated in every later cycle until ``rst_n``, but the
repeat never holds the search busy, so the search drains as after ``ABORT``
and goes idle. While ``OUT_OF_STEP`` is 1:

- the candidate list takes no entry after cycle t+1 and keeps what it holds,
- no candidate is raised on the link after cycle t+1, and one already raised
  stays until it is accepted,
- the end of a search does not set ``SEARCH_DONE``,
- ``SEARCH_START`` is rejected.

Unlike ``ABORT``, the stop leaves captures and the snapshot window alone. A
capture runs and ends as before, and once the stopped search is idle the
window and ``CAPTURE_START`` work as they do whenever the block is idle.

Testing the check
~~~~~~~~~~~~~~~~~

While bit t of ``LOCKSTEP_TEST`` is 1, tile t's registered valid is inverted
at the comparator's input and nowhere else. The sequencer, the noise floor and
the candidate list still see the true valids. With the valids equal, a single
bit set, or any mix other than none or all four, therefore gives E in every
cycle in which it is held, with or without a search, and all four bits give no
E. A write of ``LOCKSTEP_TEST`` acts from the cycle after it, so a mismatch in
the write's own cycle is judged with the old bits 4:0.

Software tests the check alone with ``NO_STOP`` set in the same write as the
test bits. For example, 0x11 sets ``LOCKSTEP_ERROR`` and leaves a search
running, and one write of 0 ends the test without a stop. It tests the stop
with ``NO_STOP`` at 0. For example, 0x01 sets ``LOCKSTEP_ERROR`` and
``OUT_OF_STEP``, and the block stays stopped until ``rst_n``. Note that the
test bits and ``NO_STOP`` must change in one write. Going from 0 to 0x11
through 0x01, or from 0x11 to 0 through 0x01, stops the block. A real mismatch
during a test with ``NO_STOP`` set still stops it, through R, and
``OUT_OF_STEP`` then tells it apart from the test.

Cases
~~~~~

The first table gives the status bits. The second gives what a stop does to
the rest of the block, for a first mismatch in cycle t (``OUT_OF_STEP`` = 0 in
cycle t). Starts and ``ABORT`` against the stop are in `Collisions`_,
and each reset's effect in `Resets`_ as well.

=========================================== =========================================================
Case                                        Outcome of ``LOCKSTEP_ERROR`` and ``OUT_OF_STEP``
=========================================== =========================================================
Neither R nor E                             both unchanged
E with ``NO_STOP`` = 1, and not R           ``LOCKSTEP_ERROR`` set, ``irq`` rises one cycle later
                                            if ``IRQ_ENABLE`` bit 5 is 1; ``OUT_OF_STEP`` unchanged
E with ``NO_STOP`` = 0                      both set
R, whatever ``LOCKSTEP_TEST`` holds         both set, also when the inversion makes the valids
                                            equal (valids 0001 with ``LOCKSTEP_TEST`` = 0x11)
Mismatch in the cycle of a write to         judged with the old bits 4:0. From 0x11, a write of 0
``LOCKSTEP_TEST``                           sets ``LOCKSTEP_ERROR`` in the write's cycle and no
                                            stop; a write of 0x01 stops the block in the next cycle
W1C of bit 5 in a cycle with R or E         stays set (the event wins)
W1C of bit 5 with neither                   cleared; with a test bit still held it is set again
                                            in the next cycle
W1C of other bits                           unchanged
Write of ``IRQ_ENABLE`` bit 5               ``irq`` follows from the next cycle; the status bit is
                                            unchanged
``rst_n``                                   both cleared, with ``IRQ_ENABLE`` bit 5 and
                                            ``LOCKSTEP_TEST`` bits 4:0; neither is set while
                                            ``rst_n`` lasts
First cycle after ``rst_n`` ends            no mismatch can occur, because the registered valids
                                            still hold their reset value 0000 and
                                            ``LOCKSTEP_TEST`` is 0, so neither R nor E holds
``axi_aresetn`` alone                       unchanged, as are ``IRQ_ENABLE`` and ``LOCKSTEP_TEST``.
                                            They are core registers, so a stopped block stays
                                            stopped, and accesses after the reset read them as
                                            before
``sample_rst_n``                            unchanged; a stopped block stays stopped
``ABORT``                                   unchanged, as is ``LOCKSTEP_TEST``
Scan mode                                   ``LOCKSTEP_ERROR``, ``OUT_OF_STEP``, ``IRQ_ENABLE``,
                                            ``LOCKSTEP_TEST`` and the registered valids are flops
                                            of the top's scan chains (``OUT_OF_STEP`` and
                                            ``NO_STOP`` on one ``clk`` chain) and take test
                                            data. Leaving scan mode without
                                            ``rst_n`` keeps what they hold, and the check and the
                                            stop act on it. ``rst_n`` must be applied after a test,
                                            as for every register
=========================================== =========================================================

=========================================== =========================================================
Mismatch in cycle t                         Outcome
=========================================== =========================================================
During the passes of a search               the search ends as after ``ABORT`` during a search
While candidates are sent, with a transfer  that candidate is transferred and no further one is
in cycle t                                  raised; the search goes idle without ``SEARCH_DONE``
While candidates are sent, without a        a candidate on the link in cycle t, or raised in cycle
transfer in cycle t                         t+1, stays until it is accepted, and no further one is
                                            raised; the search goes idle once the link is idle,
                                            without ``SEARCH_DONE``
``cand_ready`` held at 0 with a candidate   the candidate stays raised, and ``SEARCH_BUSY`` and
raised                                      ``LINK_BUSY`` stay 1 until it is accepted; then the
                                            search goes idle without ``SEARCH_DONE``. Until then
                                            ``CAPTURE_START`` is rejected and window writes get
                                            SLVERR, as during any search
Last cycle of a search, the last in which   no ``SEARCH_DONE``
``SEARCH_BUSY`` is 1
First cycle after a search, the first in    ``SEARCH_DONE`` is set, since the search has ended
which ``SEARCH_BUSY`` is 0
During a capture                            the capture goes on and ends normally with
                                            ``CAPTURE_DONE``
While idle                                  nothing else changes; later ``SEARCH_START`` is
                                            rejected, while captures and the window work
=========================================== =========================================================

``OUT_OF_STEP`` is set in every row of the second table. A full search after
``rst_n`` runs normally and sends its candidates.

AXI4-Lite slave
---------------

The slave handles one transfer at a time. It accepts a write only when
``s_axi_awvalid`` and ``s_axi_wvalid`` are both 1, and then raises
``s_axi_awready`` and ``s_axi_wready`` in the same cycle, so a write address is
never accepted without its data. If a read and a write are both presented to
an idle slave, the write is taken first. Responses are OKAY (0), SLVERR (2) for
a refused access, and DECERR (3) for an address outside the register map and
the window, where writes do nothing and reads return 0. Latency is not fixed.

Collisions
----------

=========================================== =========================================================
Case                                        Outcome
=========================================== =========================================================
Window read while idle                      OKAY, the stored word half
Window write while idle                     OKAY, bytes written as ``s_axi_wstrb`` gives; ``SNAP``
                                            is unchanged
Window read during a search                 OKAY, the stored data (a search never writes the
                                            snapshot); served between replay reads
Window read during a capture                OKAY. The capture writes a word sample by sample, so a
                                            word that it is filling reads new in the samples
                                            already written and old in the rest (order free for
                                            each sample)
Window write during a capture or a search   SLVERR, nothing written, ``WINDOW_REJECTED`` set
``SEARCH_START`` while capture or search    ignored, ``START_REJECTED`` set
busy, with ``SNAP.VALID`` = 0, with
``PRN_LAST`` < ``PRN_FIRST`` or
``BLOCK_LAST`` < ``BLOCK_FIRST``, or with
``OUT_OF_STEP`` = 1
``SEARCH_START`` in the cycle of a first    accepted. ``SEARCH_BUSY`` rises and the list and
lockstep mismatch                           ``CAND_COUNT`` are cleared, as at every start. The
                                            stop ends the search from the next cycle, so at most
                                            its first pass, which sends no readout, is broadcast.
                                            No candidate, no ``SEARCH_DONE``, and ``SEARCH_BUSY``
                                            falls when that pass's broadcast has ended
``CAPTURE_START`` while capture or search   ignored, ``START_REJECTED`` set
busy
``CAPTURE_START`` while ``OUT_OF_STEP`` = 1 accepted, unless a capture or a search is busy
``CAPTURE_START`` accepted                  ``SNAP.VALID`` = 0 until the capture ends, unless
                                            software writes ``SNAP``. The end, ``ABORT`` or loss
                                            of the capture then sets ``SNAP`` as usual (`Search`_
                                            and the rows below)
Both start bits in one write                both ignored, ``START_REJECTED`` set
``ABORT`` and a start bit in one write      the abort acts, the start is ignored and
                                            ``START_REJECTED`` set
``ABORT`` during a capture                  the capture stops at once, ``SNAP.VALID`` = 0,
                                            ``CAPTURE_BUSY`` = 0, no ``CAPTURE_DONE``. The word
                                            that it was filling stays partly written
``ABORT`` during a search                   the pass in progress and the next pass, which is
                                            committed when the current one starts, are
                                            completed; no later pass starts and no candidate is
                                            sent. Before the first pass has started, that pass
                                            alone is completed. The search is idle when the last
                                            of them has been broadcast. No ``SEARCH_DONE``. The
                                            list takes no further entry and keeps what it holds
``ABORT`` while idle                        no effect
``ABORT`` while candidates are being sent   the candidate on the link, or one raised in the cycle
                                            after the write, stays until accepted. No further one
                                            is raised, and the search is idle once it has been
                                            accepted. An ``ABORT`` written in the cycle of the
                                            last transfer (or insertion, when nothing is sent) or
                                            in the 3 cycles after it also ends the search without
                                            ``SEARCH_DONE``, and one written later does not
``ABORT`` in the cycle of a lockstep        the same outcome as either alone
mismatch
``ABORT`` while ``OUT_OF_STEP`` = 1         as without the stop
``cand_ready`` held at 0                    the search stays busy and the list is unchanged;
                                            a new start is rejected
Candidate list read during a search         the list as it stands; the two halves of one entry
                                            may come from different moments (order free)
Writes to copied registers during a search  take effect at the next start
``CAPTURE``, ``CARRIER_STEP`` or            ``CAPTURE`` acts on the next capture. ``CARRIER_STEP``
``FE_THRESHOLD`` written during a capture   and ``FE_THRESHOLD`` must not be written during a
                                            capture, since the samples after such a write are
                                            undefined
``sample_rst_n`` during a capture           the capture stops, ``SNAP.VALID`` = 0,
                                            ``CAPTURE_LOST`` set; no ``CAPTURE_DONE``
``CAPTURE_START`` while ``sample_rst_n`` is accepted, then stopped at once as by
low                                         ``sample_rst_n`` during a capture
A status event and a register write to the  the event wins
same bit in one cycle
=========================================== =========================================================

Resets
------

Each domain enters and leaves reset on an edge of its own clock, two edges
after its reset pin changes (the core five ``clk`` edges, so that the AXI
slave blocks first), so every clock must run while its reset is asserted. The minimum lengths below clear every pipeline and handshake that
each reset must reach, including the synchronizers that carry it into the
other domains.

=================== ======================== ==================================================
Reset               Minimum length           What it does alone
=================== ======================== ==================================================
``rst_n``           64 ``clk`` cycles        Every core register, the tiles, the search, the
                    (533 ns)                 capture, the list and the link to reset values;
                                             ``SNAP.VALID`` = 0, and ``OUT_OF_STEP`` and
                                             ``NO_STOP`` = 0, which ends a lockstep stop. Both
                                             sides of the sample FIFO.
                                             The AXI slave stays out of reset: from the cycle
                                             the core reset reaches it until the core has left
                                             reset it holds ``s_axi_awready``, ``s_axi_wready``
                                             and ``s_axi_arready`` at 0 and answers every
                                             transfer already accepted with SLVERR, so each
                                             accepted address gets exactly one response.
                                             The readies drop before the core's flops
                                             enter reset and rise only after they have left
                                             it. ``cand_valid`` and ``irq`` are 0.
                                             The snapshot SRAMs keep their contents.
``axi_aresetn``     16 ``axi_aclk`` cycles   The AXI channel state; a transfer in progress is
                    (267 ns)                 dropped without a response. A register or window
                                             access that had been handed to the core is either
                                             done in full or not at all. Core registers keep
                                             their values, ``OUT_OF_STEP`` and ``NO_STOP``
                                             among them, so a stopped block stays stopped.
``sample_rst_n``    8 ``sample_clk`` cycles  The sample interface and both sides of the sample
                    (488 ns)                 FIFO. A capture in progress stops as in
                                             `Collisions`_. A search and a lockstep stop are
                                             not affected.
=================== ======================== ==================================================

No port accepts a transfer while the logic behind it is in reset: the AXI
readies are 0 during either ``rst_n`` or ``axi_aresetn``, ``cand_valid`` is 0
during ``rst_n``, and samples are dropped during ``sample_rst_n`` or ``rst_n``.
In scan mode every reset synchronizer is bypassed, so the reset pins act
directly on every flop.
