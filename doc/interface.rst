Interface
=========

This chapter gives everything that can be seen at the ports of ``zeolite_imem`` and of its two partitions, ``imem_adu`` and ``imem_slice``. It is written so that you can build a testbench from it without reading the RTL. The function behind the ports (pipeline, encodings, error code and decode table) is in the Specification chapter, and the figures that verification needs are given there once.

Conventions
-----------

Lane ``l`` (0 to 3) of a bus of per-lane width ``w`` occupies bits ``[w*l +: w]``. Slice ``s`` (0 to 3) is ``u_slice0`` to ``u_slice3`` from west to east. ALU ``i`` of a slice (0 to ``NSLOT``-1) owns ``alu_ctl[32*i +: 32]`` at the slice and ``alu_ctl[32*(NSLOT*s + i) +: 32]`` at the top. ``NSLOT`` is 40. Every port is active high unless its name ends in ``_n``. A cycle is one period of ``clk`` unless the text says ``cfg_clk``, and cycle ``k`` of a result is the cycle that starts at edge E\ ``k`` of the pipeline table in the Specification chapter.

Top-level ports
---------------

Table results
~~~~~~~~~~~~~

All table-result inputs are sampled on the rising edge of ``clk`` (edge E1). There is no back-pressure.

=================  =====  ==========================================================
Port               Width  Meaning
=================  =====  ==========================================================
``tr_valid``       4      Lane ``l`` carries a result in this cycle
``tr_hit``         4      The result is a hit; 0 means a miss on the lane's table
``tr_table``       16     Logical table ID, 4 bits a lane
``tr_iaddr``       24     Instruction address, 6 bits a lane (hits only)
``tr_adata``       576    Action data, 144 bits a lane: two 72-bit code words (hits only)
``tr_offset``      12     Sub-word offset, 3 bits a lane, in halfwords (hits only)
=================  =====  ==========================================================

Within a lane's 144 bits, half ``h`` (0 or 1) is bits ``[72*h +: 72]``. Data bits are ``[72*h +: 64]`` and the eight check bits ``[72*h + 64 +: 8]``. The corrected 128-bit action word is half 0 in bits 63:0 and half 1 in bits 127:64, so halfword ``k`` of the word is bits ``[16*k +: 16]``.

Inputs of a lane whose ``tr_valid`` bit is 0 are ignored, and they may hold any value, X included. ``tr_iaddr``, ``tr_adata`` and ``tr_offset`` of a miss are ignored in the same way.

ALU controls
~~~~~~~~~~~~

=============  ==================  ==================================================
Port           Width               Meaning
=============  ==================  ==================================================
``alu_ctl``    ``4*NSLOT*32``      32 bits for each of the 160 ALUs, registered (E6)
=============  ==================  ==================================================

Bits 31:16 of an ALU's word are its immediate and bits 15:0 its controls. The encoding is in the Specification chapter.

Bypass bus
~~~~~~~~~~

=============  =====  =============================================================
Port           Width  Meaning
=============  =====  =============================================================
``byp_in``     512    Metadata of the pipeline, sampled on every ``clk`` edge
``byp_out``    512    ``byp_in`` delayed by exactly two cycles
=============  =====  =============================================================

The bypass bus has no reset and no valid bit. ``byp_out`` in the first two cycles after power-up is undefined.

Register port
~~~~~~~~~~~~~

The register port runs on ``cfg_clk`` and uses a four-phase handshake. Inputs are sampled and outputs change on the rising edge of ``cfg_clk``.

===============  =====  =========  =================================================
Port             Width  Direction  Meaning
===============  =====  =========  =================================================
``reg_req``      1      in         Request; held high until ``reg_ack`` is high
``reg_write``    1      in         1 for a write, 0 for a read
``reg_addr``     16     in         Byte address; bits 1:0 are ignored
``reg_wdata``    32     in         Write data
``reg_ack``      1      out        Acknowledge
``reg_rdata``    32     out        Read data, valid while ``reg_ack`` is high
===============  =====  =========  =================================================

A transfer runs as follows.

1. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and hold all four until step 3.
2. The block performs the access in the core domain and raises ``reg_ack``. For a read, ``reg_rdata`` is valid from the same edge and stays valid while ``reg_ack`` is high.
3. You drop ``reg_req``.
4. The block drops ``reg_ack``. You may raise ``reg_req`` for the next transfer in any later cycle.

``reg_rdata`` is 0 while ``reg_ack`` is low and after a write. From the rise of ``reg_req`` to the rise of ``reg_ack`` a transfer takes about 4 to 6 ``cfg_clk`` cycles, and ``reg_ack`` falls about 6 cycles after ``reg_req`` falls, at the rated clocks with both domains out of reset. The register port works at any ratio of ``cfg_clk`` to ``clk``. The transfer times are for the rated clocks. A write acts in the core by the third rising ``clk`` edge after ``reg_ack`` rises, and at the rated clocks before ``reg_ack`` rises. No request is ever refused or given an error. A write to an address that is not listed is acknowledged and has no effect, and a read of one returns 0. Bits that a register does not define read 0 and ignore writes.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

===============  =====  =================================================================
Port             Width  Meaning
===============  =====  =================================================================
``clk``          1      Core clock, 1.125 GHz (0.888 ns)
``rst_n``        1      Core-domain reset, active low, asynchronous assertion
``cfg_clk``      1      Register-port clock, 200 MHz, asynchronous to ``clk``
``cfg_rst_n``    1      Register-port reset, active low, asynchronous assertion
``scan_en``      1      Scan shift enable; 0 in functional operation
``test_mode``    1      Test mode; 0 in functional operation
``scan_in``      42     Scan chain inputs
``scan_out``     42     Scan chain outputs
===============  =====  =================================================================

Both clocks must run while either reset is low, because every flip-flop but the reset synchronizers has a synchronous reset or none. While both resets are high, either clock may stop. Apply both resets at power-up, and hold each low for at least four cycles of its own clock. At power-up every output is undefined until the reset has acted: ``alu_ctl`` from the fourth rising ``clk`` edge with ``rst_n`` low, and ``reg_ack`` and ``reg_rdata`` from the third rising ``cfg_clk`` edge with either reset low. In functional operation ``scan_en`` and ``test_mode`` are held at 0. ``scan_out`` is 0 in the RTL and in the synthesized netlist, because the flow stitches the chains in the layout. In the placed and routed netlists each bit follows the last flop of its chain.

Reset behaviour
---------------

The two resets are independent. Each is synchronized in the top, asserted asynchronously and released on its own clock, and each is also synchronized into the other domain.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

While the core domain is in reset:

* Table results are dropped, and no valid result is in the pipeline.
* ``alu_ctl`` is 0 from the fourth ``clk`` edge after ``rst_n`` falls (the first edge after the fall is edge 1) until results taken after the release reach it.
* Every sticky flag, counter, overrun bit and pending commit is cleared to 0, and a commit that was pending is dropped. A pending commit can still be written up to the third rising ``clk`` edge after ``rst_n`` falls, and never after it.
* ``IW_STATUS.core_reset`` is set, so that software can tell a dropped commit from a completed one.
* The register port holds ``reg_ack`` low from the third rising ``cfg_clk`` edge after ``rst_n`` falls, so a request that arrives waits and is served after the release. Each transfer is made once: one that ``reg_ack`` answered before the reset is not made again after it, even while ``reg_req`` is still high. An access that the core had started before the reset either takes its whole effect before the reset reaches any register on its path, or makes nothing and is made after the release from the request that is still held. In both cases its ``reg_ack`` follows the release, and a write that took effect before the reset to a register that the reset clears is lost. When the reset has taken down the ``reg_ack`` of a transfer whose ``reg_req`` is still high, the next transfer waits until the block has seen that ``reg_req`` fall, so its ``reg_ack`` can come up to about 7 ``cfg_clk`` cycles after its request.

The instruction memories, the write buffers, the default table and the default-table staging registers keep their contents. None of them is reset, so after power-up they are undefined until written, and software must write every default-table entry before a miss can reach it. The released reset reaches the top's core logic, ``u_adu`` and all four slices through the same number of register stages, so every core-domain register that the core reset clears leaves reset on the same edge.

The first result that is taken after a core reset is the one sampled on the fifth rising ``clk`` edge after ``rst_n`` rises, counting as edge 1 the first edge at which the synchronizer samples ``rst_n`` high, and on every edge after that. Results sampled before that edge are dropped. ``alu_ctl`` is 0 in every cycle that no taken result reaches. To avoid an uncertain edge 1, release ``rst_n`` away from the rising edge of ``clk``.

Register-port reset (``cfg_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the register-port domain is in reset, ``reg_ack`` and ``reg_rdata`` are 0 from the third rising ``cfg_clk`` edge after ``cfg_rst_n`` falls. The reset clears both sides of the crossing handshake, so a transfer that was in flight is abandoned. A write that had reached the core domain before the reset may or may not have taken effect. The core datapath, the registers of the register map, ``IW_STATUS.core_reset`` and pending commits are not affected, and a pending commit completes as usual.

Drop ``reg_req`` when ``cfg_rst_n`` falls. A request raised from the third rising ``cfg_clk`` edge after the fall and still high at the release is served after it. A request raised in the first ``cfg_clk`` cycle after the release is served normally.

Register map
------------

Addresses are byte addresses. Each register is 32 bits. Access types: RO read only, RW read and write, WO write only (reads 0), W1C write one to clear, WC any write clears.

Identification and instruction writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========  ===============  ======  =======================================================
Address      Name             Access  Fields
===========  ===============  ======  =======================================================
0x0000       ``INFO``         RO      7:0 ``NSLOT`` (40), 11:8 slices (4), 15:12 lanes (4)
0x0010       ``IW_COMMIT``    WO      1:0 slice, 3:2 lane, 5:4 bank, 11:6 instruction address
0x0014       ``IW_CANCEL``    WO      1:0 slice
0x0018       ``IW_STATUS``    RO/W1C  3:0 pending (RO), one bit a slice; 11:8 overrun (W1C), one bit a slice; 16 core reset (W1C)
0x1000       ``IW_BUF``       WO      Write buffers: the address is 0x1000 + 0x100*slice + 0x20*bank + 4*word
===========  ===============  ======  =======================================================

Each slice has three write buffers, one for each bank, of 256 bits (eight 32-bit words). Word ``k`` of a buffer is bits ``[32*k +: 32]`` of the 256-bit memory word, so it holds slots ``2k`` and ``2k+1`` of the bank (slot ``2k`` in the low halfword). A buffer word whose slots are all at ``NSLOT`` or above (words 4 to 7 of bank 2 with ``NSLOT`` at 40) does not exist: a write to it has no effect, and the memory receives zeros in its place.

To write one instruction bank, you fill the buffer of that slice and bank with eight ``IW_BUF`` writes and then write ``IW_COMMIT``. The commit is posted: the register port acknowledges it at once, and ``IW_STATUS.pending`` of the slice is set. The slice writes the 256-bit word into the memory of the named lane and bank, at the named address, in the first cycle in which that lane carries no result at stage S0, and then clears ``pending``. A lane that carries a result in every cycle never frees it, so the commit waits; register accesses go on being served meanwhile. Because the write takes only a cycle in which its lane carries no result, it never meets a read of the same lane, whatever the address. A result of that lane that reaches stage S0 in any later cycle reads the new word.

``IW_CANCEL`` drops the pending commit of the slice and clears ``pending`` at once. If the slice wrote the memory in the same cycle, the write stands.

The ``IW_BUF`` window of a slice holds banks 0 to 2 (offsets 0x00 to 0x5F). Offsets 0x60 to 0xFF are not listed. An ``IW_COMMIT`` that names bank 3 is ignored like a write to an unlisted address: it sets neither ``pending`` nor ``overrun``. An ``IW_CANCEL`` to a slice with nothing pending has no effect.

An ``IW_BUF`` write or an ``IW_COMMIT`` to a slice whose ``pending`` bit is set is dropped, and sets that slice's ``overrun`` bit. This holds for every listed ``IW_BUF`` offset, including the words of bank 2 that do not exist. ``overrun`` is sticky until you clear it by writing a one to it. The buffer contents stay as they were, so a buffer is never changed under a pending commit. Buffer words keep their value after a commit, so that you can write the same word to several lanes or addresses with one commit each.

``IW_STATUS.core_reset`` (bit 16) is set by every core reset, so it reads 1 after power-up. It is kept in the register-port domain, where the core reset cannot clear it, and it stays 1 until you write a one to it. A register-port reset leaves it unchanged. A core reset drops a pending commit and clears ``pending`` without writing the memory, so a ``pending`` bit at 0 means that the word was written only if ``core_reset`` reads 0 in the same read. Clear the flag once after power-up, and again each time you find it set. After a clear, commit again every commit that you had not yet seen complete. The write buffers keep their contents through a core reset, so the commit alone is repeated.

Software rule: never rewrite an instruction address that a live table entry or default entry points at. Write a spare address, wait until ``pending`` is clear, and then switch the table entry or the default entry. The block does not detect a rewrite of a live address, and a result set that reads the word while it is written may see the old or the new banks.

Default table
~~~~~~~~~~~~~

===================  ===============  ======  ===============================================
Address              Name             Access  Fields
===================  ===============  ======  ===============================================
0x0040               ``DT_STAGE0``    RW      Staged field, bits 31:0
0x0044               ``DT_STAGE1``    RW      Staged field, bits 63:32
0x0048               ``DT_STAGE2``    RW      5:0 staged instruction address
0x004C               ``DT_COMMIT``    WO      3:0 entry; writes the staged 70 bits to the entry
0x0800 + 0x10*e      ``DT_FIELD0``    RO      Entry ``e`` field, bits 31:0
0x0804 + 0x10*e      ``DT_FIELD1``    RO      Entry ``e`` field, bits 63:32
0x0808 + 0x10*e      ``DT_ADDR``      RO      5:0 entry ``e`` instruction address
===================  ===============  ======  ===============================================

An entry holds a 6-bit instruction address and a 64-bit field. ``DT_COMMIT`` replaces all 70 bits of the entry in one cycle, so a miss never sees half of an update. A miss on a table whose entry is replaced while results flow sees either the whole old entry or the whole new one; the cycle at which the change takes effect is not defined at the register port, since that port is asynchronous to the core. The staging registers keep their value after a commit.

Error status
~~~~~~~~~~~~

==================  =================  ======  =================================================
Address             Name               Access  Fields
==================  =================  ======  =================================================
0x0080              ``ECC_FLAGS``      W1C     7:0 corrected, 15:8 uncorrectable; bit ``2l+h`` for lane ``l``, half ``h``
0x0084              ``ECC_CORR_CNT``   RO/WC   15:0 corrected halves, saturating at 0xFFFF
0x0088              ``ECC_UNCORR_CNT`` RO/WC   15:0 uncorrectable halves, saturating at 0xFFFF
0x00C0 + 4*s        ``SLICE_FLAGS``    W1C     3:0 parity error seen, lane 0 to 3; 7:4 lane squashed (0 in the base revision)
0x00D0 + 4*s        ``PERR_CNT``       RO/WC   15:0 lane parity errors of slice ``s``, saturating at 0xFFFF
==================  =================  ======  =================================================

A corrected or uncorrectable half is reported only for a valid hit. A parity error is reported only for a valid lane. A result's ECC reports are in ``ECC_FLAGS`` and the ECC counters from its edge E4, and its parity reports in ``SLICE_FLAGS`` and ``PERR_CNT`` from its edge E7. Each report adds one to its counter, so one cycle can add up to 8 to an ECC counter and up to 4 to a parity counter. A counter stops at 0xFFFF. Any write to a counter clears it; a report in the same cycle as the clear is lost.

Sticky flags are set by their error and cleared by writing a one to them. If a set and a clear of the same bit meet in one cycle, the set wins and the flag stays 1. Bits written as 0 are not touched. Because the status is read and cleared in two transfers, an error that arrives between the read and the clear is kept if you write back exactly the value that you read.

Partition ports
---------------

The partitions are placed once (``u_adu``) and four times (``u_slice0`` to ``u_slice3``). Their ``rst_n`` is the synchronous core reset, released by the top on the same edge for every partition, and each partition registers it once more before use. ``scan_in`` and ``scan_out`` are the partition's own chains.

``imem_adu``
~~~~~~~~~~~~

=================  =====  =========  ===================================================
Port               Width  Direction  Meaning
=================  =====  =========  ===================================================
``clk``            1      in         Core clock
``rst_n``          1      in         Synchronous core reset, active low
``scan_en``        1      in         Scan shift enable
``test_mode``      1      in         Test mode
``scan_in``        6      in         Scan chain inputs
``scan_out``       6      out        Scan chain outputs
``tr_*``           --     in         Table results, as at the top, from the top's port buffers
``bcw_valid``      4      out        West copy: lane valid, registered at E2
``bcw_iaddr``      24     out        West copy: instruction address, registered at E2
``bcw_field``      256    out        West copy: 64-bit field a lane, registered at E4
``bce_valid``      4      out        East copy, equal to ``bcw_valid``
``bce_iaddr``      24     out        East copy, equal to ``bcw_iaddr``
``bce_field``      256    out        East copy, equal to ``bcw_field``
``dt_we``          1      in         Write the default-table entry ``dt_index`` with ``dt_wdata``
``dt_index``       4      in         Default-table entry for a write or a read
``dt_wdata``       70     in         Entry to write: 69:64 address, 63:0 field
``dt_rdata``       70     out        Entry ``dt_index``, registered: valid two cycles after ``dt_index``
``ecc_corr``       8      out        Pulse: half ``h`` of lane ``l`` corrected, bit ``2l+h``, registered at E2
``ecc_uncorr``     8      out        Pulse: half uncorrectable, same bits, registered at E2
=================  =====  =========  ===================================================

``dt_we``, ``dt_index`` and ``dt_wdata`` are registered at the input of ``u_adu``; the entry changes on the second edge after ``dt_we`` is seen high at the top's output. A lane that is not valid sends a zero address and a zero field and raises no ECC report.

``imem_slice``
~~~~~~~~~~~~~~

=================  ===============  =========  ===================================================
Port               Width            Direction  Meaning
=================  ===============  =========  ===================================================
``clk``            1                in         Core clock
``rst_n``          1                in         Synchronous core reset, active low
``scan_en``        1                in         Scan shift enable
``test_mode``      1                in         Test mode
``scan_in``        8                in         Scan chain inputs
``scan_out``       8                out        Scan chain outputs
``bc_valid``       4                in         Lane valid, from ``u_adu`` (sampled at E3)
``bc_iaddr``       24               in         Instruction address a lane (sampled at E3)
``bc_field``       256              in         Field a lane (sampled at E5)
``iw_valid``       1                in         Write-port command in this cycle
``iw_cmd``         2                in         0 buffer word write, 1 commit, 2 cancel, 3 ignored
``iw_bank``        2                in         Bank of a word write or a commit (0 to 2)
``iw_word``        3                in         Word of the buffer for a word write
``iw_lane``        2                in         Lane of a commit
``iw_addr``        6                in         Instruction address of a commit
``iw_wdata``       32               in         Word of a buffer write
``iw_done``        1                out        Pulse: the committed word was written
``st_clear``       8                in         Pulse: clear ``st_flags`` bits (one cycle a request)
``st_flags``       8                out        Sticky flags: 3:0 parity error, 7:4 squash (0 in the base)
``st_perr``        4                out        Pulse: one per lane parity error, registered at E5
``alu_ctl``        ``NSLOT*32``     out        ALU controls, registered at E6
=================  ===============  =========  ===================================================

The write port is registered at the slice's input, so a command acts one cycle after the top drives it. A word write loads ``iw_wdata`` into word ``iw_word`` of the buffer of bank ``iw_bank``. A commit records lane, bank and address and makes the slice's own commit pending. The slice writes the memory in the first cycle in which the S0 valid register of that lane is 0, and ``iw_done`` pulses for one cycle on the next edge. A cancel drops a pending commit unless the write happens in the same cycle. The top filters word writes and commits to a slice with a commit pending (overrun), so the slice never sees them.

``st_flags`` bit ``l`` is set on the edge that ends the cycle in which ``st_perr[l]`` is high. ``st_clear`` clears the bits that it names, and a set wins over a clear of the same bit in the same cycle. Bit ``4+l`` is set on the same edge as bit ``l`` in the parity-squash revision and never in the base revision (see Revisions).

Revisions
---------

The block is delivered in a base revision and a parity-squash revision, which the Specification chapter describes. Both have the same ports, register map, reset behaviour and latency. ``INFO`` reads the same in both, so no register tells them apart. They differ in what a parity error does to its result set and in bits 7:4 of the slice flags. Everything else in this chapter holds for both.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base revision
     - Parity-squash revision
   * - A valid lane of a slice whose instruction word fails parity
     - Merged as read. Its slots can win the merge.
     - Squashed in that slice. Each slot goes to the next lower valid lane that drives it, or issues the all-zero word.
   * - ``st_perr[l]``, ``PERR_CNT``
     - Pulses and counts once for each result set with an error on lane ``l``
     - The same
   * - ``st_flags[l]``, ``SLICE_FLAGS`` bit ``l``
     - Set by the error, cleared by ``st_clear[l]`` or by a write of one
     - The same
   * - ``st_flags[4+l]``, ``SLICE_FLAGS`` bit ``4+l``
     - Never set, so it reads 0. A clear has no visible effect.
     - Set on the same edge as bit ``l``, cleared by ``st_clear[4+l]`` or by a write of one. A set wins over a clear in the same cycle.

In the parity-squash revision the two flags of a lane are always set together, and you can clear them separately, for example the parity flags after each read and the squash flags only after a squash has been handled. A squashed lane still delivers its field: a slot of another lane whose immediate select points into that field receives the halfword as in the base revision. If the squashed lane is the only valid lane, every ALU word of the slice is 0 in that cycle, as in a cycle with no result.
