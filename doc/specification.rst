LBT engine specification
========================

The engine decides, once per sensing window, which of 64 transmit beams may use which of 8 subbands. Sample vectors arrive on the west edge at 491.52 M vectors/s on ``clk_smp``, cross into the 1.0625 GHz ``clk_core`` domain through a dual-clock FIFO and are beamformed into ``N_BEAMS`` sensing beams. The energy of every sensing beam in every subband is summed over a window of 2,048 vectors (4.17 us). At the end of the window the 32 energies are compared with thresholds derived from stored noise floors, and the result is merged through a coverage map into a 512-bit grant mask for the transmit beam scheduler on the east edge. The floors of idle pairs are then updated as a slow average and the log energies are written to history. Software sets the engine up and reads history over a 32-bit AHB-Lite port on ``hclk``.

The block is one flat level, ``lbt_engine``, in ASAP7 at the slow corner (SS, 0.63 V, 100 C), with hold also closed at FF. ``N_BEAMS`` is 4. The ports, registers and memory map are in the interface document.

Sample vectors and beamforming
------------------------------

A vector is taken when ``smp_valid`` is high at a ``clk_smp`` edge. It holds four streams of signed 8-bit I and Q (stream *s*: I in ``smp_iq[16s+7:16s]``, Q in ``smp_iq[16s+15:16s+8]``), a subband tag ``smp_subband`` and the window flags ``smp_win_start`` and ``smp_win_end``. There is no backpressure. Vectors with ``smp_valid`` low are ignored.

Each sensing beam *k* owns a weight bank of 128 words of 64 bits. Word ``{sel[k], s}`` holds the complex weights of codebook beam ``16k + sel[k]`` for subband *s*, where ``sel[k]`` (4 bits) is the beam selection of sensing beam *k*. The weight word has the same layout as the sample (stream *s*: weight I in bits 16s+7..16s, weight Q in 16s+15..16s+8, signed). The beam output for a vector is

.. code-block:: text

   sum_i = sum over s of (wI[s] * xI[s] - wQ[s] * xQ[s])       (19-bit signed)
   sum_q = sum over s of (wI[s] * xQ[s] + wQ[s] * xI[s])
   y_i   = saturate16((sum_i + 4) >>> 3)
   y_q   = saturate16((sum_q + 4) >>> 3)

where ``>>>`` is an arithmetic shift and ``saturate16`` clips to -32768..32767. Each sum lies within -130,560..130,560, so the outputs stay within -16,320..16,320 and the clipping never acts. The energy of the vector in that beam is ``y_i * y_i + y_q * y_q``, below 2^29.

The energy unit keeps one accumulator per sensing beam and subband. The first vector of a window loads the accumulators (its own subband with its energy, the others with zero), and every later vector of the window adds its energy to its own subband. A window holds at most 4,097 vectors before it is cut (see window framing), and 4,097 x 2^29 is below 2^41, so the accumulators never overflow and need no saturation. They are 44 bits wide to match the threshold format, which reaches 2^44 - 1.

Window framing
--------------

A window is framed by the flags of the vectors as they leave the FIFO. The window length register (2,048 after reset, 64 to 4,096 allowed) gives the expected length.

- A vector with ``smp_win_start`` opens a window and is its first vector. If a window is already open, that window is closed as malformed first.
- A vector with ``smp_win_end`` in an open window closes it. The window is well formed if it holds exactly the expected number of vectors and no vector was dropped inside it. Otherwise it is malformed.
- A window that reaches one vector more than the expected length without an end flag is closed as malformed at that vector, and the engine then ignores vectors until the next start flag.
- Vectors outside a window, including a stray end flag, are ignored. A window that lacks its start flag is therefore never seen.
- A FIFO flush (a reset of either side, below) closes an open window as malformed.
- A vector dropped at the FIFO input marks the next written vector with a gap flag. A gap flag on a vector of an open window makes it malformed, and it closes at its end flag as usual. A gap flag on a start vector leaves the new window alone, because the lost vector came before it.
- A lower window length written while a window is open applies at once, so the window is cut as malformed at its next vector if its count already passes the new length.

A vector that carries both flags opens and closes a window of one vector, which is malformed because the length register is at least 64.

Every closed window is decided in order. A well-formed window is decided by its energies. A malformed window is decided busy in every subband: the grant mask is loaded with zeros, the strobe pulses, and the malformed count increments. A malformed window takes no snapshot, updates no floor, writes no history, and leaves the decision set alone, so a malformed window that closes while the previous window's floor update is running does not disturb it.

Configuration sets
------------------

Beam selection ``sel[k]`` and coverage ``cov[k]`` (64 bits, bit *t* set when sensing beam *k* covers transmit beam *t*) are kept in four sets. A core reset clears every set to selection 0 and no coverage, so every grant bit is zero until the first commit applies.

.. list-table::
   :header-rows: 1

   * - set
     - loaded
     - used by
   * - shadow
     - by software
     - nothing but the commit
   * - active
     - from shadow, when a start flag leaves the FIFO while a commit is pending, in time for that start vector's own weight read and the window's prefetch
     - weight addresses, threshold prefetch
   * - holding
     - from active, when a well-formed window closes at the FIFO output
     - the decision set's load
   * - decision
     - from holding, with the snapshot of a well-formed window
     - compare, merge, floor update, history

The holding set exists because the next window can start, and load a new active set, before the snapshot of the previous window is taken about nine cycles later. Only a well-formed close loads it, and two well-formed closes are at least 128 core cycles apart, so a short malformed window that follows cannot overwrite it before the snapshot. Every window is therefore decided with the selection and coverage of the beams sensed in it. Software writes the shadow set and requests a commit. The commit stays pending until the next start flag leaves the FIFO. While it is pending, a shadow write or a further commit request gets an ERROR response and changes nothing.

Decision
--------

Each noise-floor entry belongs to one codebook beam *c* (0..63) and subband *s*. It is a 32-bit word: ``margin`` in bits 31:24 and ``floor`` in bits 23:0. Both are in log2 units of energy. The margin has 5 fraction bits, so its step is 1/32 of a log2 unit (0.094 dB), and it can reach 7.97 (24 dB). The floor has 6 integer bits and 18 fraction bits: 5 for the 0.094 dB threshold resolution and 13 more for the slow average.

The log of an energy *E* uses Mitchell's approximation, giving a 16-bit value with 6 integer and 10 fraction bits. For *E* = 0 the log is 0. Otherwise, with *n* the position of the leading one (0..43), the integer part is *n* and the fraction is the next 10 bits below the leading one (padded with zeros on the right when *n* < 10).

Thresholds are prefetched during a window, one for each pair of the active set, from the entry of beam ``16k + sel[k]`` and subband *s*:

.. code-block:: text

   floor_res = min((floor + 4096) >> 13, 2047)      floor rounded to 1/32
   t         = floor_res + margin                     12 bits, 5 fraction
   threshold = (t >> 5) >= 44 ? 2^44 - 1
                              : ((32 + (t & 31)) << (t >> 5)) >> 5

At the end of a well-formed window the pair (*k*, *s*) is busy when its energy is greater than its threshold. The grant bit of transmit beam *t* in subband *s* (``grant_mask[8t+s]``) is set when at least one sensing beam covers *t* and no sensing beam that covers *t* is busy in *s*. The grant mask changes only with ``grant_strobe``, a single ``clk_core`` pulse, and holds until the next strobe.

Floor update
~~~~~~~~~~~~

After the compare, the floor of every pair judged idle in the well-formed window is updated from its energy, so a window is never judged against a baseline that contains it, and a lasting occupant is never learned into the floor (Peralva, *Energy Reconstruction for Finely Segmented Calorimeters*, section 2.3: the pedestal is measured apart and stored, not estimated from the event under test). With the window's log energy *x* shifted to the floor's format (``x << 8``), the averaging shift *k* from the floor control register (0 to 13, 10 after reset) and the ceiling *C* (11 bits, 5 fraction):

.. code-block:: text

   d         = x - floor                                  signed
   step      = k == 0 ? d : (d + 2^(k-1)) >>> k           rounded to nearest
   new_floor = min(floor + step, C << 13)

The margin is written back unchanged. Rounding to nearest with 13 spare fraction bits keeps the average from stalling. For any *k* up to 13, a rise of half a threshold step or more always moves the floor, and so does a fall of more than half a step (an exact half-step fall rounds to no change). The weight 2^-k gives an averaging time of 2^k windows, 4.3 ms at *k* = 10. The ceiling bounds the floor that the engine can learn, so a transmitter that rises too slowly to be judged busy can still raise the threshold no higher than software allows. A floor that stays busy is reloaded by software.

Each update is an atomic read-modify-write: the entry is read, and the new word is written back a few cycles later, because the macro's read time and the update arithmetic take more than one cycle. AHB access to the tables is held off for the whole update, about 32 cycles. An AHB write to an entry therefore lands wholly before or wholly after an update. The tables are chosen by the subband's lowest bit, so each window reads 16 entries from each table and both run in parallel.

History
~~~~~~~

After the compare, the log energies of every sensing beam are written to its history bank as one 128-bit row, subband *s* in bits 16s+15..16s. The *n*-th well-formed window since the core reset (counting from 0) writes row *n* mod 256. The row is written within eight core cycles after ``WINDOW_COUNT`` counts the window. At the rated clocks, a history read issued after a read that shows the new count therefore returns the new row.

Work after a window
~~~~~~~~~~~~~~~~~~~

The decision unit's work after a well-formed window takes about 70 core cycles: snapshot and compare, 32 read-modify-writes in two parallel tables, history writes, then the threshold prefetch of the next window. A window of the minimum 64 vectors lasts at least 128 core cycles, because the core takes at most one vector every two cycles. The prefetch of a window is requested when its start flag leaves the FIFO and begins once the previous window's floor update has been written back. After the strobe the floor update ends within 36 core cycles and the history write within 8. The prefetch ends within 24 core cycles after the later of its start flag leaving the FIFO and the end of the floor update before it. The decision unit has priority over AHB at the floor tables and history banks.

Latency and rate
----------------

The core takes a vector from the FIFO at most once every two cycles (a slot). Pops are limited in rate, not aligned to slot boundaries, so a vector waits for no boundary. Its capacity of 531.25 M vectors/s exceeds the sample rate by 8%, so the FIFO stays nearly empty. Even sensing beams read their weight bank in the first cycle of a slot and odd beams in the second, so two banks are read in every busy cycle and each bank has a free cycle in every slot for AHB.

Grant latency is counted from the ``clk_smp`` edge at which the west-edge input register captures a window's last vector to the ``clk_core`` edge that loads the grant register (the edge at which ``grant_strobe`` rises). The bound is 20 core cycles (18.8 ns).

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
     - total
   * - FIFO write at the next ``clk_smp`` edge
     - 2.2
     - 2.2
   * - write pointer through the two-stage synchronizer (one cycle of phase, one of metastability), pop into the vector register
     - 4.0
     - 6.2
   * - weight address into the even banks, with the active set that a commit may just have loaded
     - 1.0
     - 7.2
   * - weight read into the weight register
     - 1.0
     - 8.2
   * - multiply (streams 0 and 1, then 2 and 3), carry-save sum and rounding, odd beams one cycle behind
     - 4.0
     - 12.2
   * - square (two stages) and accumulate
     - 3.0
     - 15.2
   * - snapshot and compare
     - 2.0
     - 17.2
   * - merge into the grant register
     - 1.0
     - 18.2

The FIFO crossing alone takes about seven cycles, so the compare and the merge have one stage each. The products are registered in carry-save form and the sum, the accumulation of the two halves and the rounding take the next stage, because a full 8x8 multiply, a five-operand sum and a 19-bit carry-propagate add do not fit 941 ps in LVT at the slow corner.

The FIFO is 8 entries deep. A written entry becomes visible to the core after about three core cycles and leaves at the next slot, so at the sample rate at most three entries wait. The writer sees the read pointer two ``clk_smp`` cycles late, which adds two more. Eight entries leave a margin of three.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - contents
   * - ``clk_core``
     - core PLL, through ``u_occ_core``
     - 0.941 ns
     - beamformer, energy, decision, mask, register file, FIFO read side, bridge core side
   * - ``clk_smp``
     - converter PLL, through ``u_occ_smp``
     - 2.0345 ns
     - input register, FIFO write side and storage, drop counter
   * - ``hclk``
     - fabric, through the ``hclk`` test mux
     - 4.0 ns
     - AHB side of the bridge
   * - ``tclk``
     - test controller
     - 10 ns
     - shift clock of every register, slow source of both controllers

The three functional clocks are asynchronous to each other. Every crossing uses a synchronizer (``lbt_sync``), a Gray-pointer FIFO, or a toggle handshake with its data held stable while the toggle crosses.

Each PLL clock enters through an on-chip clock controller (``lbt_occ``). In functional mode the controller passes the PLL clock. In shift mode it passes ``tclk``. When ``scan_en`` falls in test mode, it waits until both clock paths are quiet, switches to the PLL clock, passes exactly two PLL pulses and stays quiet until ``scan_en`` rises. Its own registers run on the PLL clock and on ``tclk`` and are not scanned. The ``hclk`` domain has a static mux to ``tclk`` in test mode.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion delay is at most 350 ps from the clock port to every register and macro clock pin of ``clk_core`` and ``clk_smp``, the controller included, and skew within each is at most 80 ps, in functional and capture modes at both corners. The budget is 25 ps for the port buffer and trunk, 80 ps for the controller and 245 ps for the tree with its gates. The core controller stands at the centre of its sinks and its output gate drives the root of the tree, and the RTL clock gates sit one level above their registers, so the controller and the gates replace tree levels instead of adding to them. The tree is SLVT on M5 and M6. Each macro's gate hangs on a feed two branch levels above its nearest leaf, but no nearer the root than the deepest of those feeds, so that no macro runs a level ahead of the others. A clock gate whose registers copy straight from the registers of another gate, as the energy snapshot copies the accumulators, hangs on that gate's leaf, so the two clocks part only below the gates and the copy needs no hold buffers. A buffer that clocks registers stands at the centre of its loads wherever its farthest load would otherwise be over 40 um away, since the clock-pin slew limit of 60 ps at TT allows little more wire than that. A register that the builder leaves on a branch net far from its driver is moved after routing to the nearest leaf below that branch.

The tree as built spends 53 ps in the port buffer and the 118 um trunk, 70 ps in the controller and 203 ps below it at SS (run record r07). The trunk's wire is what goes over the plan, and the tree stage makes up for it with stronger cells than the RTL names: the controllers' output gates become ``ICGx8DC`` and the RTL gates ``ICGx5``, each with the same function, and the output gate of ``clk_core`` drives the first branches without a root buffer.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each SRAM wrapper clocks its macro through its own ``lbt_clock_gate``, whose enable is the macro's select (its ``ce_in``). The gate's latch passes the select that stands at the end of the clock's low phase, which is exactly the ``ce_in`` that the macro samples at the following edge, and the macro does nothing at an edge with ``ce_in`` low. The macros therefore behave as if ungated, and only their clock power changes, since their views charge about 1.35 pJ on every clock edge whether or not they are selected. Like every other gate, the macro's gate is open while its domain is in reset, and ``scan_en`` opens it in shift, where the engine runs on ``tclk`` and the macros take whatever accesses their select registers ask for. In capture the gate follows the select as in functional mode, so the weight read launched at a controller's first pulse is captured at its second.

The selects are high in these shares of the core cycles:

.. list-table::
   :header-rows: 1

   * - macro
     - selected for
     - share of cycles at the full sample rate
     - share on the sustained workload run
   * - weight bank (4)
     - one read per vector, and AHB accesses in free cycles
     - 46.3% (491.52 / 1062.5)
     - 32.5%
   * - floor table (2)
     - 16 prefetch reads and up to 16 read-modify-writes per window, and AHB accesses
     - up to 48 of 4,427 cycles (1.1%)
     - 0.66% and 0.70%
   * - history bank (4)
     - one row written per window, and AHB reads
     - 1 of 4,427 cycles
     - 0.08%

Each macro's view gives 2.87 mW of clock power when it is clocked in every cycle, so on the workload the gates save about 7.7 mW in the weight banks, 5.7 mW in the floor tables and 11.4 mW in the history banks. The gate stands by the macro's clock pin in place of the buffer that the tree would put there, so the macro's insertion delay stays within the budget above. The gate is fed by a buffer of its own that stands beside a branch buffer two levels above the macro's nearest leaf and drives the wire to the gate. Every macro input needs 50 ps of hold, and the write registers' clock-to-output covers it only as far as the macro's clock does not trail theirs, so the macro clock is taken from as high in the tree as its wire allows. On the far history banks the longer wire takes back part of the level.

Resets
------

Each domain has its own reset input, asserted low. Every reset is synchronized in its own domain (two stages) and acts synchronously, and each reset is also observed through a synchronizer by the other domains that must react to it. Every clock must run while a reset is asserted. Every clock gate's enable is ORed with its domain's synchronized reset, so gated registers see the reset.

.. list-table::
   :header-rows: 1

   * - reset
     - own domain
     - effect elsewhere
   * - ``rst_core_n``
     - every core register, the FIFO read side, the bridge core side; grant mask zero, no strobe
     - FIFO write side flushed and vectors dropped uncounted, up to the second ``clk_smp`` edge after it rises; drop count cleared; the bridge's request toggle cleared and AHB accesses answered with ERROR
   * - ``rst_smp_n``
     - input control and FIFO write side
     - FIFO read side flushed, an open window closed as malformed; vectors taken meanwhile are dropped and counted
   * - ``hresetn``
     - AHB response logic
     - none; an access passed to the core 5 ns or more before the fall completes there, and its response is discarded; one whose payload edge comes at or after the fall is not carried out

Sample side
~~~~~~~~~~~

A reset of either side flushes the FIFO on both sides. The write side holds its pointer at zero while ``rst_smp_n`` or the observed ``rst_core_n`` is asserted, and the read side holds its pointer at zero while ``rst_core_n`` or the observed ``rst_smp_n`` is asserted, so both sides hold for as long as either reset lasts. The core side sees either reset within three core cycles, sooner than the sample side does, so it clears its pointer first and leaves its hold first. By then the write pointer has been zero for most of the reset, and the read pointer is zero before the write side leaves its hold. In the cycles before the sample side sees a reset, it can read the read pointer while it jumps to zero, which at worst turns a vector of those cycles into a drop instead of a write that the flush discards. The sample side leaves reset at the second ``clk_smp`` edge after ``rst_smp_n`` rises. Valid vectors captured from the second ``clk_smp`` edge after ``rst_smp_n`` falls to the first edge after it rises are dropped and counted, and the vector at the second edge after the rise is the first written. The drop count counts valid vectors that were not written while the core was out of reset, because the FIFO was full or the sample side was in reset. It lives in the ``clk_smp`` domain as a Gray code, is cleared only by the observed ``rst_core_n``, and saturates at 65,535.

AHB bridge
~~~~~~~~~~

The bridge passes each access with a request toggle (``hclk`` side) and an acknowledge toggle (core side), with the access's address, direction and write data held stable on the ``hclk`` side while the toggles differ.

The payload edge is the first ``hclk`` edge after the address phase at which no earlier access is in flight and the bridge has left reset, so an address phase at the first edge after ``hresetn`` rises is passed at the third edge after it. At that edge the bridge loads the access's address, direction and write data and flips the request toggle. An access is passed to the core at its payload edge and is outstanding from then until the acknowledge returns. The core side takes it when the toggle arrives and issues it to the register file one core cycle later, which gives 5 wait states for a register and 6 for a memory with the engine idle.

``hresetn`` reaches the ``hclk`` side only through its reset synchronizer, which shows at each ``hclk`` edge the level sampled two edges earlier, so a payload loaded in the two edges after a fall may hold what the master drove in reset. The core side therefore samples ``hresetn`` through a reset synchronizer of its own. It issues an access only if the sample taken one core cycle after the request toggle's first sample shows ``hresetn`` high, and otherwise acknowledges the access without carrying it out. ``hresetn`` reaches that synchronizer within half a core period, so a fall before the payload edge always shows in the sample. The sample is taken at most 5 ns after the payload edge: the request's crossing of up to one core period, a core cycle to each of the two samples and one more for a first sample that resolves late, and both clock trees. An access whose payload edge comes at or after the fall is therefore not carried out, whatever the bus carried after the fall. One passed 5 ns or more before the fall completes once, and one passed less than 5 ns before it goes either way.

- ``hresetn`` resets the AHB response logic but not the request toggle or the held access. If an access is outstanding, its late response is discarded, and a new access waits until the acknowledge equals the request, so no access runs twice.
- ``rst_core_n`` clears both toggles, each on its own side: the acknowledge in every cycle of the core reset, and the request in every ``hclk`` cycle in which the ``hclk`` side sees the core reset. An access outstanding at the reset is dropped, never replayed. The ``hclk`` side answers it, and every new access, with ERROR until it sees the reset end. The request clears within three ``hclk`` cycles of the reset's start and reaches the core side three core cycles later, well inside the reset, so the toggles agree when the core leaves it.

Only the core reset touches the toggles, so ``hresetn`` can start and end at any time against it. ``hreadyout`` is high while the bridge is in reset and idle. A transfer whose address phase falls in the two ``hclk`` cycles in which the bridge is still in reset after ``hresetn`` rises is captured, held with ``hreadyout`` low, and carried out when the bridge leaves reset. A transfer that the master starts while ``hresetn`` is low, which AHB-Lite does not allow, is held for at most two cycles and not carried out. The bridge sees a core reset end two or three ``hclk`` edges after ``rst_core_n`` rises, so an access in that window gets either ERROR with no effect or a normal response.

Order and overlap
~~~~~~~~~~~~~~~~~

The resets can be asserted and released in any order and at any offset to each other. Each must be asserted for at least 64 ns (16 ``hclk`` cycles). The longest thing a reset must clear is the bridge's request toggle under ``rst_core_n``: three ``hclk`` cycles for the core reset to reach the ``hclk`` side plus three core cycles for the cleared toggle to cross back, about 15 ns. The FIFO flush needs about 9 ns (three ``clk_smp`` cycles to clear the write pointer and three core cycles for the cleared pointer to cross), and the core pipeline clears in two core cycles once the synchronized reset arrives. 64 ns covers each of these with a margin of four.

Two resets that do not overlap act as if each came alone. When they overlap, or one begins as the other ends, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - resets
     - outcome
   * - ``rst_core_n`` and ``hresetn``
     - The core reset clears both toggles, whatever ``hresetn`` does. An access outstanding at ``hresetn`` completes in the core once or not at all, as the AHB bridge section gives or because a core reset reaches the core first, and its response is discarded. An access outstanding at the core reset while ``hresetn`` is high ends with ERROR. An access right after the later release is held and carried out if ``hresetn`` was the later. It gets ERROR with no effect instead, or a normal response, while the bridge may still see the core reset end, which is the case if ``rst_core_n`` was the later or rose less than three ``hclk`` cycles earlier.
   * - ``rst_core_n`` and ``rst_smp_n``
     - Both FIFO sides hold from the first reset's start until the later release is seen. A window open when ``rst_smp_n`` reaches a core that is out of reset is closed as malformed at once. The drop count holds the vectors dropped while the sample side was in reset after the core reset ended. A vector at the first two ``clk_smp`` edges after ``rst_core_n`` rises is dropped and not counted. Otherwise a vector at the first edge after ``rst_smp_n`` rises is dropped and counted.
   * - ``rst_smp_n`` and ``hresetn``
     - independent, since the two domains share no state

Error cases
-----------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - window shorter or longer than the length register, missing end flag, vector dropped inside it, cut by a flush
     - decided busy in every subband, malformed count incremented
   * - missing start flag
     - vectors ignored until the next start flag
   * - FIFO full when a valid vector arrives
     - vector dropped and counted, next written vector carries the gap flag
   * - AHB access of another size than 32 bits, unaligned, unmapped, write to a read-only location, out-of-range field value
     - ERROR response, nothing changed
   * - shadow write or commit while a commit is pending
     - ERROR response, nothing changed
   * - AHB access while the core is in reset, or outstanding when the core reset arrives
     - ERROR response

Floorplan
---------

The core area is the placed cell area plus the macro area, divided by 0.54, in a rectangle 1.25 times as tall (north to south) as wide, so that west and east are the long edges. The trial synthesis fixes the figure, and the outline is locked at RTL freeze. From the first synthesis (55,576 cells):

.. list-table::
   :header-rows: 1

   * - part
     - um2
   * - synthesized cells
     - 8,064
   * - scan flops replacing plain ones
     - 762
   * - repair and clock tree, 12% of the cells
     - 1,059
   * - 6,500 hold buffers
     - 474
   * - taps
     - 168
   * - ten macros
     - 7,765
   * - total
     - 18,292

18,292 / 0.54 = 33,874 um2 gave the trial outline, 164.6 um wide and 205.7 um tall, which the builds up to r09 used. The history banks, tall and used once per window, take the north-west corner in mirrored pairs that face two channels holding their write registers. The floor tables, the bridge, the register file and the floor update share the north band east of them. The datapath band below holds, from west to east, the FIFO write side, the weight banks in a column with their pins facing east (each level with its beam unit), the beam units, the energy unit, the decision logic, and the grant merge and register along the east edge, where the 513 grant pins are spread over the whole height. Macros keep a halo of at least 5 um with channels for their pin registers and hold buffers. Signals route on M1 to M7.

The outline was set when the RTL was first frozen (commit 8647b70). That routed build (run record r09) held 9,894 um2 of standard cells and taps and 7,765 um2 of macros, 17,658 um2 in all, so 54% utilization needs a core of 32,701 um2. On the site and row grid the core is 2,999 sites by 749 rows, 161.9 um wide and 202.2 um tall (1.249:1, 32,750 um2), in a die of 164.1 x 204.4 um (33,542 um2) with the same 1.08 um margin. This is the widest grid outline whose die stays within the locked 33,550 um2, and it leaves 9,920 um2 for cells and taps at 54%. The RTL frozen again at commit eec4642 keeps this outline, and its routed build (run record r12) holds 9,795 um2 of cells and taps, 53.6% of the core.

In this outline the history row spans 1.1 to 108.0 um from the west edge and 119.3 to 203.3 um from the south, so the datapath band below it is 113 um tall (the four weight banks and their three 5 um gaps take 101.4 um). The floor tables stand in one column east of the history row, 5 um apart, since their end pins broke the M4 spacing rule when the tables were stacked one track apart (r08 and r09). The lower table reaches 5 um below the history row. After global placement the regions hold these densities (run record r12):

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - density
   * - history row
     - 1.1 to 108.0
     - 109.3 to 203.3
     - 39.4%
   * - north band east
     - 108.0 to 151.0
     - 109.3 to 203.3
     - 43.2%
   * - weight column and FIFO write side
     - 1.1 to 42.8
     - 1.1 to 109.3
     - 27.8%
   * - beam units
     - 42.8 to 88.3
     - 1.1 to 109.3
     - 56.5%
   * - energy
     - 88.3 to 127.2
     - 1.1 to 109.3
     - 51.8%
   * - decision
     - 127.2 to 151.0
     - 1.1 to 109.3
     - 32.0%
   * - grant column
     - 151.0 to 163.0
     - 1.1 to 203.3
     - 41.3%

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that carry the block's supply pins, onto which the chip's upper mesh drops. The straps over each weight bank are at least as dense as over logic, since each weight bank draws 3 mW and each history or floor macro 1 mW. Static IR drop stays within 3% of 0.63 V (19 mV) on each rail at the slow corner.

Each macro's clock runs only in the cycles in which it is selected (clock section). Synthesis and repair use SLVT cells where timing needs them, and after the ECO stage every SLVT data cell whose paths keep their margin on the extracted layout moves to LVT or RVT, which has the same footprint, so no wire moves. The clock tree, its gates and the controllers stay SLVT.

Spare cells
-----------

After tape-out the block is expected to take small functional fixes in the metal layers only: a few register bits in the register file or the bridge, or a gate in the path from the compare to the grant register. Such a fix needs cells that are already in the base layers, so the block carries groups of spare cells whose inputs are tied off and whose outputs are open. A fix rewires a group's cells to its logic in metal and leaves the base layers as they are.

Each group holds the 18 cells below, in two parts that stand in one row each. The kit has no two-input multiplexer, so a multiplexer is built from an ``AO22x1`` and one of the group's inverters. The drives are the smallest that carry a net of about 20 um at the slow corner without a slew violation.

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - for
   * - ``SDFHx1``
     - 2
     - register bits, scan flops so that a used spare can be stitched into its domain's chain in metal
   * - ``NAND2x1``, ``NOR2x1``
     - 3 each
     - enables, decodes and clears
   * - ``INVx2``
     - 3
     - inversions and the select of a multiplexer
   * - ``BUFx2``
     - 2
     - a local net, or a delay on a hold path
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - a term added to an existing condition
   * - ``AO22x1``
     - 1
     - a two-input multiplexer, with an inverter
   * - ``XOR2x1``
     - 1
     - a compare or a polarity fix
   * - ``TIELOx1``
     - 1
     - drives all 37 inputs of the group

The flops are LVT, like every functional register. The gates are SLVT in groups within 20 um of a register of the compare-to-grant logic (the busy flags ``u_decision/busy*``, the thresholds ``u_decision/g_threshold*``, the decision coverage ``u_regfile/decision_coverage*`` and the grant logic ``u_mask``), and LVT elsewhere. A fix there lands on the block's tightest paths, and at SS an SLVT gate is 15 to 20% faster than LVT at the same load (``NAND2x1`` 23.7 against 27.9 ps at 20 ps slew and 2.9 fF). No flavour makes room on a path with 1 ps of margin, though: one added SLVT ``NAND2x1`` with 20 um of wire costs about 39 ps. The threshold-voltage stage therefore keeps 40 ps more setup on the paths into the busy flags and the grant logic than elsewhere, so that such a fix still meets timing. In r22 the busy flags kept 42.2 ps and the grant registers 172.5 ps, while the worst path of the block kept 1.1 ps.

The likely-ECO registers are the flops of the register file, the bridge, the decision unit and the mask unit (5,015 in the released layout). Within 20 um (in x plus y) of every one of them lies a group, and within 40 um lie at least four groups, which hold 8 flops and 60 gates between them. Spares make up about 2% of the placed cells, the figure commonly kept for a block that expects a few metal fixes and small enough to leave the utilization target in place. The groups are placed in three steps, from the global placement and by query of the registers' places:

1. The likely-ECO registers are clustered by location into 40 clusters (k-means along x plus y, 30 rounds, started from registers evenly spaced in x so that the result repeats), and a group is placed at each cluster's centre. The groups are therefore densest where that logic is densest.
2. While any likely-ECO register has no group within 20 um or fewer than four within 40 um, a group is placed at the register worst off.
3. A grid of 36 um pitch covers the rest of the core. A grid point in the standard-cell area gets a group when no group lies within 18 um of it, so that a fix in the datapath band can still find spares.

On r20's global placement these steps gave 65 groups of 18, 1,170 cells (2.0% of 58,766), 39 of them with SLVT gates, and every likely-ECO register had a group within 17.1 um. Each part of a group stands in the nearest free span of its row that touches no macro, halo blockage, tap or other group, and the cells are set FIRM before repair and detailed placement, so that the placer legalizes the other cells around them.

Every input of a group is tied to its ``TIELOx1``, the flops' clock pins included, so a spare flop is on no clock tree and its data, scan input and scan enable are held low. Outputs are left open. Spare flops are on no chain, because the groups are placed after the chains are stitched, and the second stitch after the tree, the shift constraints and the scan scripts pass over ``spare_*``. The spare flops are the only registers without a clock, and the flow's health check allows exactly their clock pins. Instances are named ``spare_<group>_<index>_<cell>`` and tie nets ``spare_<group>_tie``.

The groups are connected to the supplies first, since ``global_connect`` passes over ``dont_touch`` cells, and then the gates, the tie cells and the tie nets are marked ``dont_touch``. The flops are left free of it, since the tree builder stops on a ``dont_touch`` flop, and no repair touches a flop whose clock is tied and whose output is open. The threshold-voltage stage keeps ``spare_*`` in their flavour, and fill goes around them. ``make signoff`` counts the spares by master and group against the list written when they were placed, and fails if one is missing, moved, resized, connected to anything but its group's tie net, on a chain or on a clock net. ``make handoff`` writes the spare list (integration notes).

Decoupling capacitance
----------------------

The block had no decoupling capacitance beyond its cells, and the beamformer's multipliers and the energy unit switch in every cycle next to the clock tree's leaves. Decap cells (``DECAPx*``) are placed after the repair stage and before global routing, since decaps added after routing would break spacing to the wires, in the free sites of the tiles with the most switching charge per cycle.

The core is divided into tiles of 20 by 20 um (the last column and row are narrower). The switching power of each tile (internal and switching power of the standard cells whose centres lie in it) is read from sign-off's per-instance power on the sustained workload at SS, on the released layout, and kept as a generated table. Its switched capacitance per cycle is that power divided by the square of 0.63 V and by 1.0625 GHz, 30.8 pF over the block. Each tile gets decap worth half its switched capacitance, up to 40% of its free sites, so that every tile keeps at least 60% of its free sites for the ECO stage's hold buffers and for fill. Half is the largest round share that the densest tile (0.78 mW, 1.86 pF switched) holds within that 40%. Within a tile every gap takes the same share of its sites, left-aligned so that the rest of the gap stays in one piece, with the widest decap that fits first. Each decap takes the threshold flavour of its left neighbour, as the filler does, and decaps are placed FIRM, so that the later detailed placements treat them as placed cells rather than fill. No decap comes within 1 um of a spare group, because a fix concentrates tens of new connections on a group's pins and decaps carry first-metal shapes, while the fillers left there carry none. The filler stage fills the rest as before.

The kit's Liberty has no decap cell, so sign-off counts neither their capacitance nor their leakage. A ``DECAPxN`` holds N times the two 3-fin transistors of an ``INVx1`` (the kit's cell netlists), so its capacitance is estimated as N times the input capacitance of ``INVx1`` (0.599 fF at SS). In the release 1.2 build (r22) the rule placed 14,363 decaps, 1,215.5 um2 and 16.4 pF by that estimate, against 30.8 pF switched per cycle. Sign-off checks static IR drop only, so the dynamic drop that the decaps reduce is not computed.

Test
----

Every functional register is a scan flop (``SDFH*``, whose QN output makes chains invert), swapped after the floorplan and stitched by location after global placement, so that the placed block can be checked. Once the clock tree is built, the chains are stitched again from the tree. Within a leaf, and within a clock gate's subtree, the flops follow in order of clock arrival, and a chain passes from the latest flop of one subtree to the earliest of the next, so a scan input is seldom clocked later than the flop that drives it and needs no hold buffer. Each chain starts at a flop on its domain's root that is clocked no later than the domain's mean and has at least 150 ps of setup slack. The second stitch keeps each chain's domain, port and length, and the chain list for test is written again from it. Chains stay within one clock domain, never end on a synchronizer's first stage, and hold at most about 600 flops. The clock controllers' own registers and the reset synchronizers' first stages are the only unscanned registers. In shift mode ``scan_en`` also opens every clock gate, so gated registers load at every ``tclk`` edge and the engine's function in shift is only that of its chains. In capture mode each controller's pulses are generated clocks at its output (``clk_core_capture`` and ``clk_smp_capture``), and the ``hclk`` domain captures on ``tclk``.

Each controller has one gate for the PLL clock and one for ``tclk``, merged by an AND-OR cell and followed by the output gate, so the PLL clock passes three cells. The ``tclk`` gate's enable is registered on the falling edge of ``tclk``, and each gate opens only after a synchronizer in its own domain has seen the other gate closed, so no runt pulse can pass at either switch. ``test_mode`` low blocks the ``tclk`` leg at the merge without waiting for a ``tclk`` edge, and the PLL clock reaches the output from the fourth PLL edge after ``test_mode`` falls, from any state of the controller. The tester must keep to these rules:

- ``scan_en`` changes only while ``tclk`` is high, which the 40% port budget already requires.
- A ``tclk`` pulse reaches the registers only if ``scan_en`` was high at the falling edge before it, so the pulse in which ``scan_en`` rises is not passed. With ``tclk`` stopped during capture, ``tclk`` must pulse in the cycle in which ``scan_en`` rises.
- ``scan_en`` stays low for at least four ``tclk`` periods per capture.
