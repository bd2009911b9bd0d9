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

The slave takes NONSEQ and SEQ transfers with ``hsel`` and ``hready`` high, and ignores IDLE and BUSY. Only 32-bit word transfers (``hsize`` = 2) at aligned addresses are served. Every transfer crosses into the core domain and back, so it is extended with wait states (``hreadyout`` low) for about six ``hclk`` cycles. An ERROR response is the usual two cycles: ``hresp`` high with ``hreadyout`` low, then ``hresp`` high with ``hreadyout`` high. A transfer that gets ERROR changes nothing.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4C425404
     - 0x4C4254 and ``N_BEAMS`` in bits 7:0
   * - 0x0004
     - ``WINDOW_LENGTH``
     - RW
     - 2048
     - bits 12:0, expected vectors a window; a value outside 64..4096 gets ERROR
   * - 0x0008
     - ``FLOOR_CONTROL``
     - RW
     - 0x07FF000A
     - bits 3:0 averaging shift *k* (a value above 13 gets ERROR); bits 26:16 floor ceiling (6 integer, 5 fraction bits)
   * - 0x000C
     - ``COMMIT``
     - RW
     - 0
     - write with bit 0 set requests a commit; read bit 0 is the pending flag
   * - 0x0010
     - ``STATUS``
     - RO
     - 0
     - bit 0 commit pending
   * - 0x0014
     - ``WINDOW_COUNT``
     - RO
     - 0
     - well-formed windows decided, wraps at 2^32
   * - 0x0018
     - ``MALFORMED_COUNT``
     - RO
     - 0
     - malformed windows decided, wraps at 2^32
   * - 0x001C
     - ``DROP_COUNT``
     - RO
     - 0
     - bits 15:0, dropped vectors, saturates
   * - 0x0040 + 4k
     - ``SELECT[k]``
     - RW
     - 0
     - bits 3:0 shadow beam selection of sensing beam *k*
   * - 0x0080 + 8k
     - ``COVERAGE_LO[k]``
     - RW
     - 0
     - shadow coverage of sensing beam *k*, transmit beams 31..0
   * - 0x0084 + 8k
     - ``COVERAGE_HI[k]``
     - RW
     - 0
     - shadow coverage, transmit beams 63..32

Reserved bits are ignored on writes and read as zero, and range checks apply to the field alone. Reads of ``SELECT`` and ``COVERAGE`` return the shadow set. Registers hold until the next core reset. A write to ``COMMIT`` with bit 0 clear does nothing and gets OKAY. ``DROP_COUNT`` is cleared by the core reset, every other register too.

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

Any other address gets ERROR, as does a write to history. The memories are not cleared by any reset.

A weight word is written whole. A write of bits 31:0 is held in a staging register, and a write of bits 63:32 writes the whole word with the staged low half into the bank. The staging register is shared by all banks, keeps its value after a high-half write, and is cleared by the core reset. Software writes the low half and then the high half of each word. A read of either half reads the bank.

Floor entry *e* = 8c + s lies in table ``e & 1`` at row ``e >> 1``. The map is laid out for ``N_BEAMS`` up to 4: a fifth beam would need a third floor table and new weight and floor ranges.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AHB write to a floor entry and the floor update of that entry
     - The update is atomic and the AHB access waits while the decision unit uses the table. The write lands wholly before the update (the update starts from the written word) or wholly after it (the written word stands). Which one depends on timing and is free.
   * - AHB read of a floor entry during the floor update of that entry
     - The read waits like a write and returns the entry before or after the update. The order is free.
   * - AHB write to a floor entry and the threshold prefetch that reads it
     - The threshold uses the old or the new entry, and the order is free.
   * - AHB read of a history row while the decision unit writes it
     - Each word read returns the row before or after the write, and the order is free. A row read as four words can mix two windows.
   * - AHB weight write and the beam read of the same bank
     - The bank serves AHB in the slot cycle that the beam read leaves free. A vector whose bank read comes after the write uses the new word, one before it the old, and never half of each.
   * - shadow write or commit request while a commit is pending
     - ERROR, nothing changes
   * - commit request and a start flag leaving the FIFO
     - A commit whose response has been given applies at the next start flag to leave the FIFO. One still in flight applies at that start flag or the next one, and the order is free.
   * - ``WINDOW_LENGTH`` write while a window is open
     - Takes effect at once, and the open window is judged against the new length.
   * - ``FLOOR_CONTROL`` write during a floor update
     - Entries updated after the write use the new value. The order is free.
   * - access during ``hresetn`` and in the two ``hclk`` cycles after it rises
     - During the reset no transfer is taken and ``hreadyout`` is high. A transfer in the two cycles after the rise is held with wait states and carried out when the bridge leaves reset.
   * - access while the core is in reset, or outstanding when the core reset arrives
     - ERROR. A write outstanding at the core reset may have reached a memory. Registers are reset anyway.
   * - access in the first three ``hclk`` cycles after ``rst_core_n`` rises
     - ERROR with no effect, or a normal response, depending on when the bridge sees the reset end.
   * - access outstanding when ``hresetn`` asserts
     - Completes in the core once, unless a core reset reaches the core first and drops it. Its response is discarded, and the next access waits until it has completed.
   * - valid vector during ``rst_smp_n`` or in the two ``clk_smp`` cycles after it rises
     - dropped and counted in ``DROP_COUNT``
   * - valid vector while the core is in reset
     - dropped, not counted
