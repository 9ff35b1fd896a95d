Specification
=============

Zeolite-IMEM is the action instruction memory and decode unit of one match-action stage. Each cycle it takes up to four table results from the match block on its north edge, reads the instructions that they address, and drives 32 bits of controls to each of 160 container ALUs on its south edge. It also carries the pipeline's 512-bit metadata bypass bus from west to east through two register stages. The block is built in ASAP7 and closes at 1.125 GHz at SS, 0.63 V, 100 C.

The ports and registers are specified in the Interface chapter. This chapter gives the function behind them. The floorplan, the power grid and the derivation of sizes and margins are in the Floorplan chapter, and the port budgets of the partitions in the Timing budgets chapter.

Levels
------

===================  ==============  ====================  =====================
Level                Module          Instances             Planned cells
===================  ==============  ====================  =====================
Top                  ``zeolite_imem``  1                   9,000 of its own
Action-data unit     ``imem_adu``    ``u_adu``             20,000
Instruction slice    ``imem_slice``  ``u_slice0`` to ``u_slice3``, west to east  24,000
===================  ==============  ====================  =====================

The slots per slice, ``NSLOT``, is a constant of ``imem_pkg``. The architecture accepts 40 to 48, and 40 is used, because it brings the slice nearest its planned 24,000 cells (see Size below). Lanes, banks and slices are fixed at 4, 3 and 4.

Wrappers keep kit cells and macros out of the logic: ``imem_sram`` (one ``fakeram7_64x256``), ``imem_clock_gate`` (the ASAP7 ICG cell with its test enable), ``imem_sync`` (two-flop synchronizer) and ``imem_reset_sync`` (reset synchronizer).

Pipeline
--------

Edges are counted from the edge that registers a table result. Cycle ``k`` starts at edge E\ ``k``, so a result that is valid at ``tr_*`` in cycle 0 drives ``alu_ctl`` in cycle 6.

====  ==================  ==============================================================================
Edge  Place               Registered at this edge
====  ==================  ==============================================================================
E1    ``u_adu``           Table results from ``tr_*``
E2    ``u_adu``           Corrected action word and ECC reports; lane valid and instruction address after the default-table lookup, in a west and an east copy; default field of a miss
E3    ``u_adu``, slice S0  ``u_adu``: aligned or default field. Slice: lane valid and address from ``bc_*``
E4    ``u_adu``, SRAM     ``u_adu``: field in a west and an east copy. SRAM: read address (instruction read)
E5    slice S1            Read data without parity bits, one parity-error bit a lane, lane valid, lane field from ``bc_field``
E6    slice S2            ``alu_ctl``: merge, immediate select and decode
====  ==================  ==============================================================================

There is no spare stage, so every path must close inside its own stage. The field does not gate the address. ``u_adu`` corrects the action data between E1 and E2, aligns or substitutes the field between E2 and E3, and sends it from a register at E4, so that the slice registers it at E5 beside the read data.

The bypass bus is registered at stage A (in the channel between ``u_slice0`` and ``u_slice1``) and at stage B (between ``u_slice2`` and ``u_slice3``), so ``byp_out`` is ``byp_in`` delayed by exactly two cycles.

Action-data unit
----------------

Lane qualification
~~~~~~~~~~~~~~~~~~

A lane whose ``tr_valid`` bit is 0 at E1 sends a zero address, a zero field and a zero valid bit, and raises no ECC report, whatever its other inputs hold. A miss (valid and ``tr_hit`` at 0) takes its address and field from the default table and raises no ECC report. A valid hit takes its address from ``tr_iaddr`` and its field from the corrected action word.

SEC-DED code
~~~~~~~~~~~~

Each half of the action data is a (72,64) extended Hamming code word. Data bit ``j`` (0 to 63) sits at Hamming position ``p(j)``, where ``p`` lists the integers from 3 to 71 that are not powers of two in increasing order (``p(0)`` = 3, ``p(1)`` = 5, ``p(2)`` = 6, ``p(3)`` = 7, ``p(4)`` = 9, up to ``p(63)`` = 71). Check bit ``c[i]`` for ``i`` from 0 to 6 is the XOR of every data bit ``j`` whose position ``p(j)`` has bit ``i`` set. Check bit ``c[7]`` is the XOR of all 64 data bits and ``c[6:0]``, so that the whole 72-bit word has even parity. Check bit ``c[i]`` is bit ``64+i`` of the half.

The decoder computes the syndrome ``s[6:0]`` (each received check bit XOR the check bit computed from the received data) and the overall parity ``q`` (the XOR of all 72 received bits).

==========  ================================  ==============  ==============
``q``       ``s``                             Data passed     Report
==========  ================================  ==============  ==============
0           0                                 as received     none
1           0, or a power of two              as received     corrected
1           ``p(j)`` for some data bit ``j``  bit ``j`` flipped  corrected
1           72 to 127                         as received     uncorrectable
0           not 0                             as received     uncorrectable
==========  ================================  ==============  ==============

A single-bit error is always corrected and reported as corrected. A double-bit error is always reported as uncorrectable, and the half passes as received. An error of three or more bits follows the same table, so it may be reported either way.

The reports ``ecc_corr`` and ``ecc_uncorr`` are registered at E2, bit ``2l+h`` for lane ``l`` and half ``h``, for valid hits only.

Alignment
~~~~~~~~~

On a hit the field is four halfwords of the corrected 128-bit word, starting at halfword ``offset`` and wrapping modulo 8. Halfword ``k`` of the field (bits ``[16k +: 16]``) is halfword ``(offset + k) mod 8`` of the word, for ``k`` from 0 to 3.

Default table
~~~~~~~~~~~~~

The default table has 16 entries, one for each logical table ID, of 70 bits: a 6-bit instruction address (bits 69:64) and a 64-bit field (bits 63:0). A miss on lane ``l`` reads entry ``tr_table`` of that lane between E1 and E2, address and field together, so both come from the same version of the entry. An entry is written whole in one cycle through ``dt_we``. A lookup in the cycle in which the entry is written sees the old entry. The table is not reset.

Broadcast
~~~~~~~~~

``u_adu`` drives two equal copies of valid, address and field, one to the west slices (``bcw_*``) and one to the east slices (``bce_*``). The top branches each copy to its two slices.

Instruction slice
-----------------

Memories
~~~~~~~~

A slice holds, for each lane, 64 instructions of ``NSLOT`` slots in three memories (banks) of 64 words of 256 bits. Bank ``b`` of a lane holds slots ``16b`` to ``16b+15``, slot ``16b+m`` in bits ``[16m +: 16]`` of the word. With ``NSLOT`` below 48, the upper slots of bank 2 are not used. They are written as zero and ignored on a read, parity included. The twelve memories are instances ``g_lane[l].g_bank[b].u_sram``.

Slot encoding
~~~~~~~~~~~~~

A slot is 16 bits, in the manner of a fixed-slot VLIW word with a per-unit write mask (5.5 GFLOPS Vector Units for "Emotion Synthesis", section VLIW mode, whose ``dest`` field masks the elements that an instruction writes).

=====  =====================================================================================
Bits   Field
=====  =====================================================================================
15     Even parity over bits 14:0 (the XOR of all 16 bits is 0)
14:11  Write mask, one bit for each byte of the ALU's 32-bit container; 0 means that the lane does not drive this slot
10:7   Opcode
6:3    Immediate select: lane in bits 6:5, halfword in bits 4:3 of that lane's field
2:0    Operand modifier
=====  =====================================================================================

Read and parity
~~~~~~~~~~~~~~~

At E3 the slice registers lane valid and address from ``bc_valid`` and ``bc_iaddr`` (stage S0). In the cycle that follows, every memory of a valid lane is read at that lane's address. At E5 (stage S1) the slice registers the read data of each valid lane without its parity bits, the lane's valid bit, and one parity-error bit for each lane, which is 1 when the lane is valid and any of its ``NSLOT`` slots has odd parity. The error bits of the three banks are ORed in the read cycle, and the result is registered beside the lane's E5 valid register. The lane fields from ``bc_field`` are registered at E5 as well.

In the base revision a parity error only sets status: the lane stays valid and its slots take part in the merge as read. ``st_perr[l]`` is the E5 error register, so it pulses once for each result set with an error on lane ``l``. ``st_flags[l]`` is sticky. The parity-squash revision takes the lane out of the merge instead (see Parity-squash revision below).

Merge
~~~~~

For each slot ``i``, the winning lane is the highest lane ``l`` that is valid at E5 and whose slot ``i`` has a non-zero write mask. A slot that no lane drives issues an all-zero word.

Immediate select
~~~~~~~~~~~~~~~~

The winner's immediate select picks one of the 16 halfwords of the four lanes' fields of the same result set: lane ``sel[3:2]``, halfword ``sel[1:0]`` of that lane's 64-bit field, where ``sel`` is slot bits 6:3. A lane that is not valid has a zero field, so a selector that points at an idle lane gives an immediate of 0.

Decode
~~~~~~

The ALU word of a driven slot is the immediate in bits 31:16 and 16 controls in bits 15:0.

=====  ============  ======================================================
Bits   Name          Value
=====  ============  ======================================================
3:0    byte enable   Write mask (slot bits 14:11)
6:4    modifier      Operand modifier (slot bits 2:0)
7      immediate     Operand B is the immediate
9:8    unit          0 logic, 1 arithmetic, 2 shift, 3 move
11:10  function      Function within the unit
12     invert B      Operand B is inverted (subtract, and-not, compare)
13     saturate      The result saturates
14     compare       The result sets the ALU's condition
15     issue         1 for every driven slot
=====  ============  ======================================================

Bits 14:7 follow from the opcode alone.

======  ========  =========  ====  ========  ========  ========  =======
Opcode  Mnemonic  immediate  unit  function  invert B  saturate  compare
======  ========  =========  ====  ========  ========  ========  =======
0       MOV       0          3     0         0         0         0
1       MOVI      1          3     1         0         0         0
2       ADD       0          1     0         0         0         0
3       ADDI      1          1     0         0         0         0
4       SUB       0          1     0         1         0         0
5       SUBI      1          1     0         1         0         0
6       ADDS      0          1     0         0         1         0
7       SUBS      0          1     0         1         1         0
8       AND       0          0     0         0         0         0
9       OR        0          0     1         0         0         0
10      XOR       0          0     2         0         0         0
11      ANDN      0          0     0         1         0         0
12      SHL       0          2     0         0         0         0
13      SHR       0          2     1         0         0         0
14      CMPEQ     0          1     1         1         0         1
15      CMPLT     0          1     2         1         0         1
======  ========  =========  ====  ========  ========  ========  =======

Every slot issues every cycle, so a slice issues ``NSLOT`` ALU words a cycle and the block 4 x ``NSLOT``, 160 with ``NSLOT`` at 40.

Instruction writes
~~~~~~~~~~~~~~~~~~

Each bank has a 256-bit write buffer, loaded 32 bits at a time over the write port. A commit names lane, bank and address. The slice writes the buffer of that bank into the memory of that lane and bank in the first cycle in which the lane's S0 valid register is 0, so the write never takes a read from a result. The write drives the memory's address, write enable and data in that cycle, and ``iw_done`` pulses on the following edge. A lane that is never idle keeps the commit pending, and a cancel drops it.

The buffer, the write address and the decoded commit are held twice in each bank, once for each macro row. Row 0 is the lower row (lanes 0 and 2) and row 1 the upper row (lanes 1 and 3). Both copies of a bank are loaded by the same commands from the registered write port, so they always hold the same words and address. The macros' write pins lie at their outer ends, and each band edge of a bank group's channel already carries the read data of the two macros beside it (512 wires). Each copy is therefore placed at the outer end of the channel beside its row's write pins, and only the 32-bit write port, the word loads and the commit cross the band edge. You find the copy of bank ``b``, row ``r`` under ``u_write.g_wbank[b].g_wrow[r]``, which holds these registers and nothing else:

=====================  ====  ======================================================================
Register               Bits  Content
=====================  ====  ======================================================================
``g_word[w].data_q``   32    Buffer word ``w``, clocked through its own gate ``g_word[w].u_gate``
``address_q``          6     Address of the last commit
``select_q``           2     Bit ``h`` is 1 when the last commit named bank ``b`` and lane ``r + 2h``
=====================  ====  ======================================================================

Words that hold only slots at ``NSLOT`` and above have no register and write zeros, so with ``NSLOT`` at 40 a copy holds 264 flip-flops in banks 0 and 1 and 136 in bank 2. The write enable of lane ``l`` and bank ``b`` is ``pending && select_q[l/2] && !valid_s0[l]``, with ``select_q`` of row ``l % 2``, and no other logic stands between the registers and the memory's pins but the address multiplexer. The pending bit, the committed lane and ``iw_done`` stay in the band, once for each slice. The copies' registers carry the ``keep`` attribute, because synthesis would otherwise merge the equal address registers of the six copies, and a netlist must keep all six.

Top level
---------

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

The register port's request is captured in the ``cfg_clk`` domain and carried to the core domain by a four-phase handshake: a request level from ``cfg_clk`` through an ``imem_sync`` into ``clk``, and an acknowledge level back through another. Address, write data and the write bit are held in ``cfg_clk`` registers while the request is high, and the read data is held in ``clk`` registers while the acknowledge is high, so both cross qualified by a synchronized level. The core side captures the request, decodes the address into registers in the next cycle, and performs the access in the cycle after that, including the default-table read through ``dt_index`` and ``dt_rdata``.

Each reset is also synchronized into the other domain. Both sides of the handshake are reset by the register-port reset alone, so it clears both, and both keep their state through a core reset. A core reset only holds ``reg_ack`` low and delays the answer to a request until the release. The core side starts no access while the core is in reset. An access under way when the reset falls is made in ``PERFORM`` only if neither the top's copy of the reset nor the earlier copy that the partitions register (``rst_dist_n``) is asserted, so that its effect reaches the write buffers and the default table before their command registers are cleared. Otherwise the sequencer returns to idle without an acknowledge and makes the access after the release. After a register-port reset, the register-port side takes no request until it has seen the core side's reset through a synchronizer, because with a slow ``clk`` the core side could otherwise finish an abandoned access after the register-port side has left reset.

The register-port side also keeps the core-reset flag of ``IW_STATUS``. The flag is a ``cfg_clk`` flip-flop without a reset of its own. It is set in every ``cfg_clk`` cycle in which the synchronized core reset is active and cleared when a write of ``IW_STATUS`` with bit 16 at 1 is acknowledged, so a set wins. A read of ``IW_STATUS`` takes the flag into bit 16 of the response as the response is captured, beside ``pending`` and ``overrun`` from the core.

Write sequencer
~~~~~~~~~~~~~~~

The core side turns ``IW_BUF``, ``IW_COMMIT`` and ``IW_CANCEL`` accesses into write-port commands to the addressed slice. It keeps a pending bit and an overrun bit for each slice. A commit sets the pending bit, and ``iw_done`` from the slice or a cancel clears it. A buffer write or a commit to a slice with its pending bit set is not sent, and sets the overrun bit. A core reset clears both bits in every slice and the slices drop their waiting commits, so the core-reset flag of the register port records the loss.

Error status
~~~~~~~~~~~~

The top registers the ECC reports of ``u_adu`` and the parity pulses of the four slices, and keeps the sticky ECC flags and the saturating counters of the register map. The slices keep their own sticky flags, which the top reads through ``st_flags`` and clears through ``st_clear``.

Clocks and resets
-----------------

=============  ================  ===========================  =========================
Clock          Port              Mode ``func``                Mode ``scan_shift``
=============  ================  ===========================  =========================
``clk``        ``clk``           0.888 ns (1.125 GHz)         10 ns
``cfg_clk``    ``cfg_clk``       5.0 ns, asynchronous         10 ns
=============  ================  ===========================  =========================

``func`` holds ``scan_en`` and ``test_mode`` at 0, and ``scan_shift`` holds both at 1. Only the top has ``cfg_clk``.

``rst_n`` and ``cfg_rst_n`` are each synchronized once in the top by ``imem_reset_sync``, asserted asynchronously and released on their own clock. The released core reset passes one register stage in the top and one more in each partition and in the top's own core logic, so every core-domain register that the core reset clears leaves reset on the same edge.

Every synchronizer output, the two that cross into the other domain included, is sampled by exactly one plain flip-flop on its own clock, and every synchronous reset, handshake clear and gating term is taken from behind that flip-flop. An assertion that falls inside the setup window can then upset only that one flip-flop, which has a whole period to resolve, and all the logic behind it sees the same decision on the same edge. The core side of the handshake takes the crossed register-port reset from one such flip-flop. The register-port side takes its own reset from one capture flip-flop, and the crossed core reset, which only holds ``reg_ack`` low, from the other. In ``test_mode`` the reset synchronizers pass their reset port through directly, so that scan controls resets. ASAP7 has no scan flip-flop with an asynchronous reset, so every other flip-flop has a synchronous reset or none.

Size
----

The planned sizes were estimates, and the first synthesis of each level replaces them. The counts below come from the flow's hierarchical synthesis (yosys with ABC, LVT, before scan, clock tree and repair), with the RTL of commit "Rewrite the slice merge as AND-OR selection and tidy the slice", and for ``NSLOT`` = 40 with the squash-flag registers of the commit after it. They include the synthesis buffers and the inverters at the ``QN`` outputs of the ASAP7 flip-flops, and each macro counts as one cell.

==================  ===============  ==============  =======  ==============
Level               Plan (cells)     Synthesized     Flops    Note
==================  ===============  ==============  =======  ==============
``imem_slice``      24,000           33,787          5,549    ``NSLOT`` = 48
``imem_slice``      24,000           28,849          4,821    ``NSLOT`` = 40, used
``imem_adu``        20,000           21,875          3,530
``zeolite_imem``    9,000 of its own 4,363           2,656    without the partitions and the port buffers
==================  ===============  ==============  =======  ==============

``NSLOT`` = 40 brings the slice nearest its plan within the accepted range, so it is used, and the slice's planned size is corrected to 28,000 cells. The top's own count grows by one buffer for each of its 6,950 or so signal ports in the flow, so its placed count is expected near 11,000.

Scan and clock gating
---------------------

Scan is full. Flip-flops are mapped to plain flops, swapped for ``SDFH`` scan flops by the flow, and stitched into chains by location, one clock domain a chain, no chain longer than about 650 flops. The synchronizer flops stay out of the chains.

==================  =========  ======
Level               Chains     Ports
==================  =========  ======
``imem_slice``      8          ``scan_in[7:0]``, ``scan_out[7:0]``
``imem_adu``        6          ``scan_in[5:0]``, ``scan_out[5:0]``
``zeolite_imem``    42         slices 0 to 31, ``u_adu`` 32 to 37, top ``clk`` 38 to 40, top ``cfg_clk`` 41
==================  =========  ======

Clock gates are ``imem_clock_gate`` instances with ``scan_en`` on the cell's test enable. The S1 read registers of each lane, the write buffers, the default table, the default-table staging registers and the status registers are gated. The ``alu_ctl`` registers and the bypass are not.

Parity-squash revision
----------------------

The block is delivered in two revisions. The base revision is the one described above, in which a parity error only sets status. In the parity-squash revision a lane whose instruction word fails parity is squashed in the same result set, and none of its slots reaches ``alu_ctl``. Ports, registers, pipeline and latency are the same in both. The parity-squash revision is the frozen RTL and testbench with the patch ``eco/parity_squash.patch`` applied. ``make eco-rtl`` applies it to a copy in ``build/eco/src``, and its sign-off configurations are ``signoff/imem_slice_eco.toml`` and ``signoff/zeolite_imem_eco.toml``.

Squash
~~~~~~

A lane is squashed in a slice when it is valid and any of its ``NSLOT`` slots in that slice has odd parity, which is exactly when its E5 parity-error bit is set. The squash acts in the read cycle, beside the parity OR: the lane's E5 valid register is loaded with its read valid AND NOT its parity error, and the lane reaches the merge as not valid. The merge keeps its priority, and each slot goes to the highest lane that is still valid and drives the slot. A slot that the squashed lane would have won therefore falls to the next lower valid lane with a non-zero write mask in that slot, and issues the all-zero word if there is none. When the squashed lane is the only valid lane of the result set, every slot of the slice issues the all-zero word.

Each slice squashes on its own. A lane squashed in one slice still takes part in the merge of the other slices, unless its words there fail parity too.

The squash does not clear the lane's field. A slot of another lane whose immediate select points into the squashed lane's field still receives that halfword, because the field comes from the action data, which the ECC of the action-data unit has already checked. Clearing the field would take 256 gates at the E5 field registers of each slice, well beyond the size of the change.

The squash term adds one gate to the stage into E5, for which the Timing budgets chapter keeps margin. The stage into E6, which has none, is unchanged.

Status
~~~~~~

The parity report is the same in both revisions: ``st_perr[l]`` pulses, ``st_flags[l]`` is set and ``PERR_CNT`` counts. In the parity-squash revision, ``st_flags[4+l]`` records the squash of lane ``l``. It is set on the same edge as ``st_flags[l]``, since every parity error of a valid lane squashes it, and the two flags differ only in when you clear them. ``st_clear[4+l]`` clears it, and a set wins over a clear in the same cycle, as for the parity flags. The top reads the squash flags through the slice's existing ``st_flags`` port into bits 7:4 of ``SLICE_FLAGS``.

Registers
~~~~~~~~~

The base revision already holds the four squash-flag registers (``squash_flags`` in ``imem_slice``) and the upper four bits of the clear register, with their clears, but their set input is tied to 0, so they only clear and read 0 after reset. They are in the base because ``st_flags[7:4]`` as constant outputs gave the slice's timing view no arc for those pins, which left the top's registers that capture the flags unconstrained. They also let the revision keep every flip-flop, partition pin, clock-tree sink and scan cell of the base.

====================  =================================  =========================================
Register              Base revision                      Parity-squash revision
====================  =================================  =========================================
``valid_e5[l]``       read valid of lane ``l``           read valid AND NOT parity error
``perr_e5[l]``        read valid AND parity error        the same
``squash_flags[l]``   cleared by ``clear_q[4+l]``,       set by ``perr_e5[l]``, cleared by
                      set input tied to 0                ``clear_q[4+l]``, the set wins
``clear_q[7:4]``      ``st_clear[7:4]``, registered      the same
====================  =================================  =========================================

The revision adds no flip-flop. It adds combinational logic only: the squash term at the D input of each lane's E5 valid register and the set term of each squash flag. The plan allows about 80 gates for the change in each slice.
