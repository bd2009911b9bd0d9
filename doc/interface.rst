LBT engine interface
====================

This document gives what is seen at the ports and registers of ``lbt_engine``: the ports, the AHB register and memory map, and the outcome wherever two requests can meet on one address or resource. Behaviour behind it (framing, decision, formats, resets) is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - edge
     - meaning
   * - ``clk_smp``
     - 1
     - in
     -
     - west
     - sample clock, 491.52 MHz
   * - ``rst_smp_n``
     - 1
     - in
     - async
     - west
     - sample side reset, low active
   * - ``smp_iq``
     - 64
     - in
     - ``clk_smp``
     - west
     - four streams of 8-bit I and Q, stream *s* I in bits 16s+7..16s, Q in 16s+15..16s+8
   * - ``smp_subband``
     - 3
     - in
     - ``clk_smp``
     - west
     - subband tag
   * - ``smp_win_start``
     - 1
     - in
     - ``clk_smp``
     - west
     - first vector of a window
   * - ``smp_win_end``
     - 1
     - in
     - ``clk_smp``
     - west
     - last vector of a window
   * - ``smp_valid``
     - 1
     - in
     - ``clk_smp``
     - west
     - vector present
   * - ``grant_mask``
     - 512
     - out
     - ``clk_core``
     - east
     - bit 8t+s grants transmit beam *t* in subband *s*
   * - ``grant_strobe``
     - 1
     - out
     - ``clk_core``
     - east
     - one-cycle pulse with every new mask
   * - ``hclk``
     - 1
     - in
     -
     - north
     - AHB clock, 250 MHz
   * - ``hresetn``
     - 1
     - in
     - async
     - north
     - AHB reset, low active
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     -
     - in
     - ``hclk``
     - north
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     -
     - out
     - ``hclk``
     - north
     - AHB-Lite slave outputs
   * - ``clk_core``
     - 1
     - in
     -
     - south
     - core clock, 1.0625 GHz
   * - ``rst_core_n``
     - 1
     - in
     - async
     - south
     - core reset, low active
   * - ``tclk``
     - 1
     - in
     -
     - south
     - test clock, 100 MHz
   * - ``test_mode``
     - 1
     - in
     - static
     - south
     - 1 in shift and capture
   * - ``scan_en``
     - 1
     - in
     - ``tclk``
     - south
     - 1 in shift, 0 in capture
   * - ``scan_in``, ``scan_out``
     - 24
     - in, out
     - ``tclk``
     - south
     - scan chains: 0 on ``hclk``, 1 and 2 on ``clk_smp``, 3 to 23 on ``clk_core``

Port budgets at the slow corner: sample bus input delay 0.9 ns, grant output delay 0.47 ns, AHB input and output delay 1.6 ns, test pins 40% of the ``tclk`` period. The resets are asynchronous and have no budget.

AHB-Lite
--------

The slave takes NONSEQ and SEQ transfers with ``hsel`` and ``hready`` high, and ignores IDLE and BUSY. Only 32-bit word transfers (``hsize`` = 2) at aligned addresses are served. Every transfer crosses into the core domain and back, so it is extended with wait states (``hreadyout`` low). With the engine idle, a register access takes 5 wait states and a memory access 6, at any phase of ``hclk`` against the core clock, and an access takes longer when the floor tables, the history banks or a weight bank are busy (below). One transfer is in the core at a time. An ERROR response is the usual two cycles: ``hresp`` high with ``hreadyout`` low, then ``hresp`` high with ``hreadyout`` high. A transfer that gets ERROR changes nothing.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - address
     - contents
     - decoding
   * - 0x0000 to 0x00FF
     - registers
     - offsets not in the register table get ERROR
   * - 0x0100 to 0x0FFF
     - unmapped
     - ERROR
   * - 0x1000 to 0x1FFF
     - weight banks, read and write
     - bank in bits 11:10, word in bits 9:3, half in bit 2
   * - 0x2000 to 0x27FF
     - noise-floor entries, read and write
     - entry in bits 10:2, table in bit 2, row in bits 10:3
   * - 0x2800 to 0x3FFF
     - unmapped
     - ERROR
   * - 0x4000 to 0x7FFF
     - history banks, read only
     - bank in bits 13:12, row in bits 11:4, word in bits 3:2
   * - 0x8000 to 0xFFFF
     - unmapped
     - ERROR

Registers
---------

RW fields read back what was written. A write to an RO register gets ERROR. Reserved bits are ignored on writes and read as zero, and range checks apply to the field alone. A write that fails a range check gets ERROR and changes no field of the register. Only the core reset returns the registers to their reset values.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - field
     - access
     - reset
     - meaning
   * - 0x0000
     - ``ID``
     - 31:8, 7:0
     - identifier, ``N_BEAMS``
     - RO
     - 0x4C4254, 4
     - reads 0x4C425404
   * - 0x0004
     - ``WINDOW_LENGTH``
     - 12:0
     - length
     - RW
     - 2048
     - expected vectors a window, 64 to 4096, any other value gets ERROR
   * - 0x0008
     - ``FLOOR_CONTROL``
     - 3:0
     - shift *k*
     - RW
     - 10
     - averaging shift, 0 to 13, a larger value gets ERROR
   * -
     -
     - 26:16
     - ceiling
     - RW
     - 0x7FF
     - floor ceiling, 6 integer and 5 fraction bits
   * - 0x000C
     - ``COMMIT``
     - 0
     - commit
     - write 1 to request, read the pending flag
     - 0
     - a write with bit 0 set requests a commit, one with bit 0 clear does nothing and gets OKAY
   * - 0x0010
     - ``STATUS``
     - 0
     - pending
     - RO
     - 0
     - a commit is pending
   * - 0x0014
     - ``WINDOW_COUNT``
     - 31:0
     - count
     - RO
     - 0
     - well-formed windows decided, wraps at 2^32; counts a window one core cycle before its strobe
   * - 0x0018
     - ``MALFORMED_COUNT``
     - 31:0
     - count
     - RO
     - 0
     - malformed windows decided, wraps at 2^32; counts a window one core cycle before its strobe
   * - 0x001C
     - ``DROP_COUNT``
     - 15:0
     - count
     - RO
     - 0
     - dropped vectors, saturates at 65,535
   * - 0x0040 + 4k
     - ``SELECT[k]``
     - 3:0
     - selection
     - RW
     - 0
     - shadow beam selection of sensing beam *k* (0 to 3)
   * - 0x0080 + 8k
     - ``COVERAGE_LO[k]``
     - 31:0
     - coverage
     - RW
     - 0
     - shadow coverage of sensing beam *k*, transmit beams 31 to 0
   * - 0x0084 + 8k
     - ``COVERAGE_HI[k]``
     - 31:0
     - coverage
     - RW
     - 0
     - shadow coverage of sensing beam *k*, transmit beams 63 to 32

Reads of ``SELECT`` and ``COVERAGE`` return the shadow set, never the active one. ``SELECT`` and ``COVERAGE`` beyond beam 3 (0x0050 to 0x007C, 0x00A0 to 0x00FC) get ERROR. The weight staging register (32 bits, reset 0) is not addressable.

Memories
--------

.. list-table::
   :header-rows: 1

   * - address
     - contents
     - access
   * - 0x1000 + 0x400k + 8w
     - weight bank *k*, word *w* (0..127), bits 31:0
     - RW
   * - 0x1004 + 0x400k + 8w
     - weight bank *k*, word *w*, bits 63:32
     - RW
   * - 0x2000 + 4(8c + s)
     - noise-floor entry of codebook beam *c* (0..63), subband *s*
     - RW
   * - 0x4000 + 0x1000k + 16r + 4j
     - history bank *k*, row *r* (0..255), bits 32j+31..32j (subbands 2j and 2j+1)
     - RO

A write to history gets ERROR. The memories are not cleared by any reset.

A weight word is written whole. A write of bits 31:0 goes into the staging register and gets its response without touching a bank. A write of bits 63:32 writes the whole word, with the staged low half, into the bank. The staging register is shared by all banks, keeps its value after a high-half write, and is cleared by the core reset. Software writes the low half and then the high half of each word. A read of either half reads the bank, so a low half that is only staged does not read back until its high half has been written.

Floor entry *e* = 8c + s lies in table ``e & 1`` at row ``e >> 1``. The map is laid out for ``N_BEAMS`` up to 4: a fifth beam would need a third floor table and new weight and floor ranges.

Requests that meet
------------------

The decision unit has priority over AHB at the floor tables and history banks, and the beam reads have priority at the weight banks. An AHB access that meets them waits with ``hreadyout`` low and is then carried out whole. The last column names the runs of the top-level testbench (``+test=NAME``) that drive each case and check its outcome. A case without a run is held by the RTL alone, because the model-based runs place their accesses where they cannot meet the engine's own work.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - requests
     - outcome
     - testbench
   * - AHB write to a floor entry and the floor update of that entry
     - The update is atomic and the AHB access waits while the decision unit uses the table. The write lands wholly before the update (the update starts from the written word) or wholly after it (the written word stands). Which one depends on timing and is free.
     - ``rmw``: eight writes at 0 to 14 ``hclk`` cycles into an update, a read of each that accepts either word, and later decisions that show which word stands
   * - AHB read of a floor entry during the floor update
     - The read waits and returns the entry before or after the update. The order is free. An access that meets an update with no prefetch behind it waits at most the update's 32 core cycles longer than one with the decision unit idle, plus one ``hclk`` cycle for the crossing.
     - ``long_run``: reads of another entry of the same table at 0 to 11 ``hclk`` cycles after a window's end, against that bound; ``rmw``: the raced entry
   * - AHB access to a floor table during the threshold prefetch
     - The access waits until the prefetch has read its 16 rows. A write lands wholly before or after it, so the threshold uses the old or the new entry. The order is free.
     -
   * - start flag of a window while the previous window's floor update runs
     - The prefetch waits until every updated entry is written back, so the new thresholds use the updated floors.
     - ``workload``, ``floor``: windows back to back, every decision against the model
   * - AHB read of a history row while the decision unit writes it
     - The read waits only in the cycle in which its own bank is written. Each word read returns the row before or after the write, and the order is free. A row read as four words can mix two windows.
     -
   * - AHB weight read or write and the beam read of the same bank
     - The bank serves AHB in a cycle without a beam read, which every slot has, so the access waits at most one core cycle. A vector whose bank read comes after the write uses the new word, one before it the old, and never half of each.
     -
   * - low-half weight write to one bank, then a high-half write to another
     - The second bank's word takes the staged low half of the first.
     - ``weights``; ``reset_core``: a high half written after the core reset takes a zero low half
   * - shadow write or commit request while a commit is pending
     - ERROR, nothing changes. A ``COMMIT`` write with bit 0 clear still gets OKAY.
     - ``commit``: shadow writes at seven offsets after the request, then reads of the shadow set; ``errors``; ``test_mode``
   * - commit request and a start flag leaving the FIFO
     - A commit whose response has been given applies at the next start flag to leave the FIFO, in time for that vector's weight read and the window's prefetch. One still in flight applies at that start flag or the next one, and the order is free.
     - ``commit``: a commit in every window, each decided with its own set; ``reset_ahb``
   * - well-formed close and a new window that starts before the snapshot
     - The closed window is decided with the set it was sensed with, from the holding set, while the new window runs on the set that its start flag loaded.
     - ``commit``, ``framing``
   * - malformed close during the floor update of the previous window
     - Decided busy at once. The update and the decision set are left alone.
     - ``framing``
   * - ``WINDOW_LENGTH`` write while a window is open
     - Takes effect at once, and the open window is judged against the new length.
     -
   * - ``FLOOR_CONTROL`` write during a floor update
     - Entries updated after the write use the new value. The order is free.
     -
   * - read of ``WINDOW_COUNT``, ``MALFORMED_COUNT`` or ``DROP_COUNT`` while it counts
     - The value before or after the increment. ``DROP_COUNT`` crosses from ``clk_smp`` through a synchronizer, so a drop shows a few core cycles late.
     -
   * - access during ``hresetn`` and in the two ``hclk`` cycles after it rises
     - During the reset ``hreadyout`` is high while the master keeps ``htrans`` IDLE, as AHB-Lite asks of a master in reset, and no transfer is carried out. A transfer started in the reset is held for at most two cycles and dropped. A transfer in the two cycles after the rise is held with wait states and carried out when the bridge leaves reset.
     - ``reset_ahb``
   * - access outstanding when ``hresetn`` asserts
     - The payload edge is the first ``hclk`` edge after the address phase at which no earlier access is in flight and the bridge has left reset, so an address phase at the first edge after ``hresetn`` rises is passed at the third edge after it. An access is passed to the core at its payload edge and is outstanding from then until it completes. An access passed 5 ns or more before ``hresetn`` falls completes in the core once, unless a core reset reaches the core first and drops it. Its response is discarded, and the next access waits until it has completed. An access whose payload edge comes at or after the fall is not carried out, whatever the master drives after the fall, and one passed less than 5 ns before the fall is carried out once or not at all (specification, AHB bridge).
     - ``reset_ahb``: a commit at eight ``hclk`` offsets, applied once or not at all as the fall's time against its payload edge asks, then 96 writes cut 0.1 to 11.9 ns after their address phase, with other data, address and control driven in the reset
   * - access while the core is in reset, or outstanding when the core reset arrives
     - ERROR, unless the response reached the ``hclk`` side before the reset did. A write outstanding at the core reset may have reached a memory. Registers are reset anyway.
     - ``reset_core``, ``reset_all``
   * - access in the first three ``hclk`` cycles after ``rst_core_n`` rises
     - ERROR with no effect, or a normal response, depending on when the bridge sees the reset end.
     - ``reset_core``, ``reset_all``, ``test_mode``
   * - AHB access during ``rst_smp_n``
     - Served as usual.
     - ``reset_smp``
   * - valid vector from the second ``clk_smp`` edge after ``rst_smp_n`` falls to the first edge after it rises
     - Dropped and counted in ``DROP_COUNT``. One at the first edge after the fall can instead be written and then flushed, uncounted. An open window is closed as malformed.
     - ``reset_smp``: the exact count
   * - valid vector while the core is in reset and at the first two ``clk_smp`` edges after ``rst_core_n`` rises
     - Dropped, not counted.
     - ``reset_core``
   * - valid vector while the FIFO is full
     - Dropped and counted. The next written vector carries the gap flag.
     - ``framing``
