Verification
============

The top level is verified by one self-checking testbench, ``zeolite_imem_tb``, which drives ``zeolite_imem`` at its ports and compares every output with a reference model. The bench and the model were written from the Specification and Interface chapters alone, without reading the RTL. Each run is selected by a plusarg and ends with the line ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 20 64 16

   * - Run
     - What it covers
     - Review finding
   * - ``+test=workload``
     - Latency of one isolated result and of one bypass word, then 4,000 measured cycles with all four lanes valid in every cycle (hits and misses) and every ALU issuing. Then the sweep addresses are written in every lane and read under random traffic for 1,000 cycles, and for 200 cycles each with lane 0, 1 and 2 as the highest valid lane
     - None
   * - ``+test=idle``
     - Lanes idle at random with random values on their inputs, lane 2 alone with lane 0 idle, lane 0 idle under busy lanes, and misses with random action data. No ECC or parity report may appear
     - O1
   * - ``+test=idle +xidle``
     - The same with X on every input that the block must ignore (four-state under Icarus only)
     - O1
   * - ``+test=parity``
     - Instructions with bad parity. Two errors without a clear count 2 and four lanes in one cycle count 4. An error between a status read and its clear survives the write-back, and a flag cleared under errors in every cycle stays set. Mixed traffic follows. Then each lane alone reads a bad word in each of the three banks, and every slice must count 3 and flag that lane only. Four lanes on different bad banks count 4 in every slice
     - O2, L4
   * - ``+test=ecc``
     - A single-bit error at each of the 72 positions of every half, twice, with the offset set so that the flipped data bit of half 0 and then of half 1 lies in the field. Double-bit errors, ``ECC_FLAGS`` cleared bit by bit, counters cleared by any write, random errors under traffic, and both counters driven to saturation
     - None
   * - ``+test=commit``
     - A commit to lane 1 while lane 1 carries a result in every cycle, with status reads and a default-table write served meanwhile. Overrun from a buffer write and from a commit, and the write going through on one idle cycle. A commit of newly written buffer words is cancelled while it waits, and the old instruction must still be read after the lane goes idle. A commit after the cancel shows that the cancel, sent with undefined bits set, left the buffers alone. A later commit shows that the dropped buffer word never landed, and commits are left pending in all four slices
     - L1
   * - ``+test=core_reset``
     - ``rst_n`` alone under traffic, during a read, during a write and before a request. Status and the pending commit are cleared, the results sampled on the fourth and fifth edges after the release are dropped and taken, and a request in the first ``cfg_clk`` cycle after the release is served. Then a commit to slice 1, lane 2, address 9 waits on busy lane 2 and ``rst_n`` alone drops it. ``IW_STATUS`` must read ``core_reset`` at 1 with ``pending`` at 0, the flag must survive a write of zeros to it and a write of bit 16 to another register, the old word must still run at the address, and the commit repeated after the clear must land. Three sweeps across a core reset follow. A write of ``DT_STAGE0`` is held 2 to 17 ``cfg_clk`` cycles past its acknowledge while ``rst_n`` pulses for 8 to 15 ``clk`` cycles from the next cycle, and the next transfer, raised as soon as ``reg_ack`` is low, is a write of the complement that must read back or a read that must return the held value (48 rounds). With a commit waiting on busy lane 2, a write of ``0x0001_0000`` to ``IW_STATUS`` and then a commit are each held 60 cycles past their acknowledge while ``rst_n`` pulses for 40 to 60 ``clk`` cycles from 1 to 4 cycles after it, and ``IW_STATUS`` must then read ``0x0001_0000`` (12 rounds). A commit waits for its acknowledge on busy lane 3 while ``rst_n`` is low for 4 or 7 ``clk`` cycles, falling 0 to 15 ``clk`` cycles after ``reg_req`` rises, and ``IW_STATUS`` must show it pending or dropped but never overrun, with both outcomes over the 32 rounds. A commit whose ``reg_req`` was first sampled with ``rst_n`` low must be pending. Two more sweeps cut one write each with ``rst_n`` low for 8 or 15 ``clk`` cycles, falling at each of the 16 ``clk`` cycles after ``reg_req`` rises and once just after ``reg_ack`` (34 rounds each). A ``DT_COMMIT`` of staged values that differ from the entry must read back through ``DT_FIELD0``, ``DT_FIELD1`` and ``DT_ADDR``. An ``IW_BUF`` word write to a slice with nothing pending is committed after the release to the spare address of idle lane 1, and a result at that address must issue the new word's controls. Each sweep fails unless its resets fall before the port takes the request, between that and ``reg_ack``, and after ``reg_ack``
     - L2, R2
   * - ``+test=cfg_reset``
     - ``cfg_rst_n`` alone during a read, with ``reg_ack`` high, during a write and with no transfer, while traffic runs and a commit waits. A request in the first ``cfg_clk`` cycle after each release must return its own data. Then a ``DT_COMMIT`` is cut by ``cfg_rst_n`` falling 20 ps before each of the first twelve ``clk`` edges after ``reg_req`` is sampled, under misses on the entry. Each time the entry must read back as the whole old or the whole new entry, the misses must show one of the two and never the old after the new, and both outcomes must occur over the twelve
     - L2, R1
   * - ``+test=dt_update``
     - Twelve updates of one default-table entry under continuous misses on that table. Each result set shows the whole old or the whole new entry, never the old after the new
     - L3
   * - ``+test=regmap``
     - ``INFO``, reset values, write-only and unlisted addresses, ignored address bits and undefined bits, staging and entry readback, every entry read back again with its address and field complemented, writes to read-only registers, and one corrected half
     - None
   * - ``+test=held_write``
     - A commit waits on its busy lane, for every slice, bank and lane, while a buffer write and a commit to another slice and a cancel to a slice with nothing pending put a different bank, lane and address on the shared write port. The three are sent in a rotating order, so that each of them is the last command in 16 of the 48 cases, and the lane then goes idle for one cycle. Each lane alone then reads the committed address and the other commands' address. The held write must be found at its own address with its own buffer, and both addresses must hold the model's words in every other lane and bank. This run loads only addresses 44 and 19, with words that differ, instead of the four instruction addresses
     - None

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/imem_tb_pkg.sv``
     - Register addresses, the SEC-DED encoder and decoder, slot parity and the decode table
   * - ``tb/imem_model.sv``
     - Reference model ``imem_model``
   * - ``tb/zeolite_imem_tb.sv``
     - Clocks, stimulus, register-port driver, checkers and the runs

``clk`` runs with the period given by ``+period_ns`` (0.888 ns when it is absent). ``cfg_clk`` runs at 5.0 ns and starts 1.313 ns after time zero, so the phase between the two clocks drifts through every value during a run. Table results and ``byp_in`` change on the rising ``clk`` edge. Outputs are sampled on the falling edge of their own clock.

The stimulus comes from two xorshift generators seeded by ``+seed`` (1 when it is absent), one for the table results and one for the test sequence. Memories can only be written through the register port, so every run but ``+test=held_write`` loads four instruction addresses (3, 17, 42 and 58) for every lane, slice and bank, and all 16 default-table entries, before it sends traffic. ``+test=held_write`` loads addresses 44 and 19 with words of its own. Lane 0 is loaded from buffers in which every slot has a write mask, so every ALU issues whenever lane 0 is valid. The other lanes carry idle slots. Runs that need more load addresses 50, 51 or 60 to 63 for the lanes that use them. Hits and default entries point only at loaded addresses, and the model reports an error if a valid lane ever reads a word that was never written.

The loaded words repeat most of their slots from address to address and lane to lane, so the workload run ends with a sweep that varies every slot. The 16 sweep addresses are 0, its six one-bit neighbours (1, 2, 4, 8, 16 and 32) and 5, 6, 7, 9, 10, 12, 20, 24 and 36. Because both words of each neighbour pair are written, a stuck address bit at a memory makes two written words alias. The sweep fills every buffer once in each of 16 rounds. In round ``x`` every slot is driven, slot ``i`` selects halfword ``(i + x) mod 16``, and lane ``l`` is committed to sweep address ``(x + 4l) mod 16``. Over the rounds, every slot of every slice therefore selects each of the 16 halfwords, and no two lanes hold the same word, so a merge that mixes two driving lanes shows. The bank committed last changes from round to round. A commit that also wrote a bank that it did not name would then leave a stale word there.

The model records, for each ALU and select, which immediate bits it has seen at 0 and at 1. The workload run prints the count. With seeds 1 to 5 every one of the 40,960 combinations of ALU, select and bit was seen at both values.

In the ECC run, lane 3 of slice 0 is loaded at the four addresses with every slot driven and slot ``i`` selecting halfword ``i mod 16``. Each result set of the single-bit sweep has all four lanes valid, so lane 3 wins every slot of slice 0 and all 16 field halfwords reach ``alu_ctl``. A wrong correction of any data bit in the field then shows as a mismatch.

The bench checks the following in every run.

* ``alu_ctl`` (all bits) and ``byp_out`` are compared with the model in every ``clk`` cycle.
* Every register read is compared with the model. Many reads are also compared with a value written into the run itself.
* ``IW_STATUS`` reads ``0x0001_0000`` after power-up, because the power-up core reset sets ``core_reset``. Every run then clears it and reads 0.
* ``reg_rdata`` is 0 while ``reg_ack`` is low and after a write, and does not change while ``reg_ack`` is high.
* ``reg_ack`` rises only while a request is open and ``reg_req`` is high, at most once while ``reg_req`` stays high, never within two ``cfg_clk`` edges of the request, and within 24 ``cfg_clk`` cycles of it while both resets are released.
* ``reg_ack`` is 0 from the third ``cfg_clk`` edge of a core reset, and ``reg_ack`` and ``reg_rdata`` are 0 from the second ``cfg_clk`` edge of a register-port reset.
* A watchdog stops the run with ``BENCH FAIL`` after 200,000 ``clk`` cycles (400,000 for ``+test=ecc``).

A run stops early after 20 errors.

Reference model
---------------

The model is cycle-accurate at the datapath ports. On each rising ``clk`` edge it takes the sampled table results, corrects and aligns hits, looks misses up in its own default table, reads its own copy of the instruction memories, and merges and decodes the result set at once. The result then passes five register stages, so it appears at E6 as ``alu_ctl`` does. The bypass passes two stages. The model counts the ECC and parity reports of each result set when it samples it.

The reset rules of the Interface chapter are modelled at the ports. ``alu_ctl`` is 0 from the fourth ``clk`` edge after ``rst_n`` falls, and results are taken again from the fifth edge that samples ``rst_n`` high. While ``rst_n`` is low the model clears its flags, counters, overrun bits and pending commits.

The register port is modelled by transaction. An access takes effect in the model when the bench sees ``reg_ack``, although the block performs it a few core cycles earlier. The runs therefore read status only after the traffic that changes it has settled (24 core cycles), and move a lane onto a newly written address only after ``pending`` has been seen clear. A commit in the model writes its buffer on the first sampled cycle in which its lane is idle.

``DT_COMMIT`` is the one access whose exact cycle is visible under traffic. From the raising of ``reg_req`` to ``reg_ack`` the model computes every result set that misses on the entry twice, once with the old entry and once with the new. The checker accepts either whole output, and fails a result set that shows the old entry after one that showed the new entry.

Running the bench
-----------------

The clock gate wrapper instantiates the kit cell ``ICGx2_ASAP7_75t_L``. The PDK's Verilog models only the RVT cells (``_R``), so you need a model of the cell for RTL simulation. Write it under ``build/``, never into the repository. The runs below used this one:

.. code-block:: verilog

   module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
     reg enable_latch;
     always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
     assign GCLK = CLK & enable_latch;
   endmodule

Build once with Verilator and start each run from the root of the repository. ``RTL`` stands for the ``files`` list of ``designs/zeolite_imem.json``.

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module zeolite_imem_tb -j 4 \
     --Mdir build/tb/obj -o zeolite_imem_tb $RTL tb/models/fakeram7_64x256.sv build/tb/icg_model.v \
     tb/imem_tb_pkg.sv tb/imem_model.sv tb/zeolite_imem_tb.sv
   build/tb/obj/zeolite_imem_tb +test=parity +period_ns=0.888

The Verilator build takes about two minutes on four threads. Verilator turns X into constants, so ``+xidle`` proves four-state behaviour only under Icarus. Icarus runs about 300 times slower (248 s for the X run), so use it for the X run.

.. code-block:: sh

   iverilog -g2012 -o build/tb/icarus.vvp $RTL tb/models/fakeram7_64x256.sv build/tb/icg_model.v \
     tb/imem_tb_pkg.sv tb/imem_model.sv tb/zeolite_imem_tb.sv
   vvp -n build/tb/icarus.vvp +test=idle +xidle +period_ns=0.888

Results
-------

The runs below were made with the Verilator build of the bench and RTL of commit ``75c6fe9``, with seed 1. The times are wall-clock times of each run, build excluded. Together the ten runs took 18.6 s, with the shared build machine at a load average of about 13 on its 15 cores. Under the RTL of commit ``1773fe7``, before the core-reset flag, the cut default-table commits and the complemented entries were added, they took 16.3 s at a load average of about 11. All ten also passed with seeds 2 to 5.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Run
     - Core cycles
     - Time (s)
     - Result
   * - ``+test=workload``
     - 145,972
     - 4.39
     - pass
   * - ``+test=idle``
     - 38,393
     - 1.10
     - pass
   * - ``+test=idle +xidle``
     - 38,393
     - 1.48
     - pass
   * - ``+test=parity``
     - 64,666
     - 1.93
     - pass
   * - ``+test=ecc``
     - 58,849
     - 2.57
     - pass
   * - ``+test=commit``
     - 43,624
     - 1.41
     - pass
   * - ``+test=core_reset``
     - 43,438
     - 1.30
     - pass
   * - ``+test=cfg_reset``
     - 44,379
     - 1.50
     - pass
   * - ``+test=dt_update``
     - 39,142
     - 1.56
     - pass
   * - ``+test=regmap``
     - 34,694
     - 1.33
     - pass

Most of the growth is in the workload run, whose sweep writes 2,048 registers (about 106,000 core cycles) after the measured window.

The workload run printed these figures:

.. code-block:: text

   FIGURE latency_cycles 6
   FIGURE bypass_cycles 2
   FIGURE workload_start_ns 31303.8
   FIGURE workload_end_ns 34855.8
   FIGURE alu_ops_per_cycle 160.00
   FIGURE alu_slots 160
   FIGURE cycles 4000

``workload_start_ns`` and ``workload_end_ns`` bound the measured window, so that power can be taken from the same cycles. The sweep runs after the window, so it does not move these figures. The window starts 180 ns later than under commit ``1773fe7``, because every run now reads and clears ``IW_STATUS.core_reset`` at start-up. It also printed the following line.

.. code-block:: text

   immediate bits seen at 0 and at 1: 40960 of 40960 (slot, select and bit)

In the default-table run, 157 result sets showed the new entry and 140 the old one while a commit was in flight, so both outcomes were exercised. In the register-port reset run, 9 of the 12 cut commits landed and 3 were abandoned, with every seed. Outside resets, ``reg_ack`` came 5 to 8 ``cfg_clk`` edges after ``reg_req``, with the access one ``clk`` cycle longer since the register map decodes the address into registers first.

Under Icarus, ``+test=idle +xidle`` passed in 248 s, so no X reached ``alu_ctl``, the ECC reports or the counters from an idle lane or a miss. Icarus starts every flip-flop, memory word and undriven variable at X, so the Icarus runs also show that no output is judged before reset has acted and that no run reads an instruction word or a buffer word that it never wrote. The table gives every Icarus run that was made.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Time (s)
     - Result
   * - ``+test=idle +xidle``
     - 248
     - pass
   * - ``+test=idle``
     - 267
     - pass
   * - ``+test=workload``
     - 464
     - pass
   * - ``+test=regmap``
     - 77
     - pass
   * - ``+test=parity``
     - 278
     - pass
   * - ``+test=commit``
     - 458
     - pass
   * - ``+test=core_reset``
     - 313
     - pass
   * - ``+test=cfg_reset``
     - 324
     - pass
   * - ``+test=dt_update``
     - 211
     - pass
   * - ``+test=ecc``
     - more than 1,270
     - stopped unfinished

All of them were made before the sweeps and the cancel checks were added, and the first four also before the commit run gained its check of the dropped buffer word, a change that none of them executes. The bench as it stands has not been run under Icarus. The ECC run was stopped after 21 minutes without a verdict, because its 16,400 saturation cycles with every lane in error are slow under Icarus, so it has passed under Verilator only.

Every check of the bench was seen to fail once. Each of the following faults was put into a copy of the model or the bench under ``build/``, and the named run failed on it. The last three are in the RTL. The first is the RTL as it stood before the core-reset flag, the second is a copy under ``build/`` that gates the address bits of ``dt_wdata`` with the core side's register-port reset, and the third is the register map of ``f2edf53``, which started an access while the core reset was one edge away and performed it while the registers on its path were being cleared.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Fault
     - Run
     - Seen
   * - An idle lane sends its raw action data as its field
     - ``idle``
     - ``alu_ctl`` mismatch
   * - The parity counter adds one for a slice, not one for each lane
     - ``parity``
     - ``PERR_CNT`` 7 against 4
   * - A write to ``SLICE_FLAGS`` clears every bit
     - ``parity``
     - flag lost
   * - A buffer write to a slice with a commit pending sets no overrun
     - ``commit``
     - ``IW_STATUS`` mismatch
   * - The first result after a core reset is taken on the fourth edge
     - ``core_reset``
     - ``alu_ctl`` mismatch
   * - A miss during a default-table update takes the new address with the old field
     - ``dt_update``
     - ``alu_ctl`` mismatch
   * - A check-bit error is not reported as corrected
     - ``ecc``
     - ``ECC_CORR_CNT`` mismatch
   * - One cycle more latency
     - ``regmap``
     - ``alu_ctl`` mismatch
   * - Watchdog at 5,000 cycles
     - ``regmap``
     - watchdog message and ``BENCH FAIL``
   * - A core reset drops a pending commit and leaves no trace (the RTL before ``IW_STATUS.core_reset``)
     - ``core_reset``
     - ``IW_STATUS`` 0 against ``0x0001_0000``
   * - A ``DT_COMMIT`` cut by ``cfg_rst_n`` at its decode writes the new field with address 0
     - ``cfg_reset``
     - ``alu_ctl`` mismatch
   * - An access that starts on the last edges before a core reset is acknowledged after the release and never made (the RTL of ``f2edf53``)
     - ``core_reset``
     - the entry reads its old value in 6 of 34 rounds, and the committed buffer issues the old word in 6 of 34

Mutation results
----------------

The sign-off command's mutation check draws mutants in the RTL of one level and runs all ten runs of this bench against each of them. It was run at each level with the bench and RTL of commit ``75c6fe9``, the top beside one partition at a time.

.. code-block:: sh

   signoff run signoff/zeolite_imem.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_top2
   signoff run signoff/imem_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_slice2
   signoff run signoff/imem_adu.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_adu2

The same runs passed ``lock``, ``design``, ``bench`` and ``coverage`` at every level. At the top, coverage reached 99.1% of lines and 98.5% of branches. The state decoder's ``default`` arm of the register map is not reached, and neither is the ``test_mode`` arm of the reset synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - All modules (26 of 30 needed)
     - Control logic (14 of 20 needed)
     - Set aside by the tool's rule
   * - ``imem_slice``
     - 30 caught
     - 20 caught
     - 3, each a RAM chip enable stuck at 1
   * - ``imem_adu``
     - 30 caught
     - 20 caught
     - None
   * - ``zeolite_imem``
     - 29 caught
     - 16 caught
     - 1, a RAM chip enable stuck at 1

Before these additions the slice level caught 25 of 30. The new tests catch the mutants that they were written for, which also shows each new check failing on a bad design. A first run with the core-reset flag caught 28 of 30 at the top. The extra start-up transfers had moved the random stream, and a stuck bit of default-table entry 14 then met no run that read it at 0. The regmap run now reads every entry back with its bits complemented, and the top catches 29 of 30 again.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Mutant
     - Level
     - Caught by
   * - Parity error of lane 1, bank 0 stuck at 0
     - ``imem_slice``
     - ``parity``
   * - Immediate select of slots 10 and 35 stuck, immediate bit 2 of slot 20 stuck at 0
     - ``imem_slice``
     - ``workload``
   * - Cancel decode of the slice stuck at 0 or reading a buffer write
     - ``imem_slice``
     - ``commit``
   * - A wrong syndrome constant in the decoder of lane 1, half 1
     - ``imem_adu``
     - ``ecc``
   * - Slot 24 of slice 3 merging every driving lane
     - ``zeolite_imem``
     - ``workload``
   * - Address bit 1 stuck at 1 at lane 2, bank 2 of slice 0
     - ``zeolite_imem``
     - ``parity``
   * - Bank match inverted for lane 3, bank 1 of slice 0
     - ``zeolite_imem``
     - ``workload``
   * - A cancel sent to the slice as a buffer write
     - ``zeolite_imem``
     - ``commit``
   * - Field bit 29 of default-table entry 14 stuck at 1
     - ``zeolite_imem``
     - ``regmap``

Five mutants of the top survive. None of them changes anything that the Interface chapter lets you observe.

* ``u_cfg_rst_sync`` with its first stage never reset releases the register-port side one ``cfg_clk`` edge earlier. The Interface chapter gives no release latency for ``cfg_rst_n``, only that a request in the first cycle after the release is served, which holds either way.
* ``u_cfg_rst_to_core`` with ``test_mode`` stuck at 1 passes ``cfg_rst_n`` to the core side of the crossing without synchronizing it. The core side then enters and leaves reset a few ``clk`` cycles earlier, which no port shows in simulation, and a write caught by the reset may or may not land.
* ``answer`` in ``imem_regport`` without its ``!reg_ack`` term loads the read data again while ``reg_ack`` is high. The core holds its read data for as long as it holds the acknowledge, so the same value is loaded.
* The clock-gate enable of ``PERR_CNT`` of slices 1 and 3 stuck at 1 clocks the counter in every cycle, and it then adds zero. The count is the same.

What is not checked
-------------------

* ``alu_ctl`` in the three ``clk`` cycles after ``rst_n`` falls, for which the Interface chapter gives no value.
* ``reg_ack`` in the first two ``cfg_clk`` edges of a core reset and the first edge of a register-port reset.
* That a set of a sticky flag wins over a clear in the same core cycle. The register port is asynchronous, so the bench cannot place a clear in a chosen cycle. It checks instead that a flag cleared while errors arrive in every cycle reads 1.
* That a report is lost in the cycle in which its counter is cleared. Counters are cleared only when no report is in flight.
* Errors of three or more bits in one half, whose report the Specification leaves open.
* Saturation of ``PERR_CNT``. It would need 16,384 cycles with four lanes in error in one slice, and only the ECC counters are driven to 0xFFFF.
* ``IW_BUF`` writes to the buffer words that do not exist (words 4 to 7 of bank 2 with ``NSLOT`` at 40) while a commit is pending. The Interface chapter now says that they set ``overrun`` like any listed offset, but the runs write those words only when nothing is pending.
* The exact core cycle of a commit, of ``iw_done`` and of the clearing of ``pending``. Software cannot observe these, and the runs compare ``pending`` only where it is stable.
* Whether a write abandoned by a register-port reset takes effect. The run writes the register again and checks that value.
* ``IW_BUF`` addresses of bank 3 and above ``0x13FF`` are only read, never written, because the Interface chapter does not list them.
* Setup-window effects and metastability when a reset asserts. Simulation has no setup window, so the reset fan-out check and the reset-edge monitor below stand in. They show that each asynchronously asserted net is sampled by one flip-flop, and that everything behind it changes on a clock edge.
* Scan. ``scan_en`` and ``test_mode`` are held at 0 and ``scan_out`` is not compared, so the reset bypass in ``test_mode`` and the test enable of the clock gates are not exercised by the bench. The scan shift simulation below covers shifting.

Other checks
------------

Four checks of the project's own stand beside the bench. CI runs all four, each with its failing case.

The multicycle check (``make multicycle``, ``scripts/multicycle_check.sh [PATCH]``) backs the two-cycle exception on the paths from ``u_regmap/access_wdata`` in the functional constraints. It builds the bench with Verilator inside a monitor (``tests/multicycle_tb.sv``) that reads the register map's sequencer, and runs all eleven runs. On every ``clk`` edge with ``scan_en`` low, each load of ``access_wdata`` must follow a cycle with ``start`` high and lead into ``DECODE``, or keep the sequencer idle under the register-port reset. Every enable that reads ``access_wdata`` (``write_access``, ``table_read``, ``send``, the commit, cancel and buffer writes, the ECC flag clear, and the command and staging clock gates) may be high only in ``PERFORM``, at least two edges after the last load and with the value unchanged since. On the RTL of ``fdd437a`` the eleven runs gave 11,498 ``PERFORM`` cycles, 11,501 loads and 10,586 captures, the shortest from load to capture being two edges, and the check took 78 s on four threads. It fails in all eleven runs on ``tests/cases/multicycle_early_use.patch``, which also opens the access gate in ``DECODE``, while the bench itself still passes there. The check reads the RTL only. Several registers that read ``access_wdata`` capture on every edge with the term masked outside ``PERFORM`` (``iw_valid``, ``pending``, ``overrun``, ``st_clear``, ``ecc_flags`` and two gate enables), and no check shows that the netlist's masking of a late ``access_wdata`` is free of hazards at the edge into ``PERFORM``.

The four-state reset check (``make xcheck``, ``scripts/reset_xcheck.sh``) simulates the top's RTL in Icarus from power-up with both resets low and every input that the block must ignore driven to X. After the resets are released it checks in every cycle that ``alu_ctl``, ``reg_ack`` and ``reg_rdata`` carry no unknown bit, and it reads every register that reset defines. It then asserts each reset alone 20 ps before a ``clk`` edge and 20 ps before a ``cfg_clk`` edge. Throughout, it fails if a synchronous reset or gating net behind the synchronizers changes at any time other than a rising edge of its own clock (``rst_dist_n``, ``rst_core_n``, ``rst_access_n`` and the partitions' ``rst_local_n`` on ``clk``, ``cfg_rst_port_n`` and ``core_rst_port_n`` on ``cfg_clk``). It passes on the RTL. It fails on ``tests/cases/xcheck_lost_reset.patch``, which takes the reset off the slice's parity flags, and on ``tests/cases/reset_async_fanout.patch``, which takes the core side's reset straight from the crossed register-port synchronizer (``rst_access_n`` changed twice off a ``clk`` edge).

The reset fan-out check (``python3 tests/reset_fanout.py [PATCH]``) elaborates the top's RTL with yosys, with ``imem_reset_sync`` kept as a black box, and follows each synchronizer output through combinational logic to the first sequential inputs. Each output must reach exactly one flip-flop, by its D input, on the synchronizer's own clock, and no clock or asynchronous pin, macro, clock gate or output port. On the RTL each output reaches exactly its capture flop (``rst_dist_n``, ``rst_access_n``, ``cfg_rst_port_n`` and ``core_rst_port_n``), and the check passes in about 7 s. It fails on ``tests/cases/reset_async_fanout.patch``, where the crossed register-port reset reaches four flip-flops of the core side.

The scan shift simulation (``scripts/scan_shift_sim.sh LEVEL``) writes a placed level's gate netlist, traces every chain from ``scan_in`` to ``scan_out``, and shifts a random pattern through all chains at once with ``scan_en`` and ``test_mode`` at 1, using the kit's cell models. For the top it also writes the netlist of each partition from the database whose views the top reads (``build/LEVEL/LEVEL.final.odb``, else ``LEVEL.placed.odb``), follows each of the top's chains through the partition chain that it enters, and drives ``cfg_clk`` and ``cfg_rst_n`` like ``clk`` and ``rst_n``. On the placed levels every chain passes: 8 of 8 in ``imem_slice`` (671 or 672 flops), 6 of 6 in ``imem_adu`` (588 or 589) and 42 of 42 in ``zeolite_imem``. Chains 0 to 37 of the top pass the partitions' chains, and chains 38 to 41 are the top's own (512, 436 and 528 flops on ``clk`` and 89 on ``cfg_clk``). The top's run takes about 5 minutes. The check fails on ``tests/cases/scan_shift_broken.txt`` in the slice, which swaps two chains' scan inputs and cuts a third in the simulated copy, and on ``tests/cases/scan_shift_top_broken.txt`` in the top, which swaps the top's nets to a slice chain and a ``u_adu`` chain, swaps two ``clk`` chains and cuts the ``cfg_clk`` chain. With ``--expect-fail`` as well, it passes only when exactly the broken chains fail. It is a zero-delay simulation, so shift timing is left to STA, and a mis-stitch that still forms a clean chain is followed by the trace and passes.

``make ci`` (``scripts/ci.sh``) runs these checks, the function checks of the sign-off command at each level, each partition through placement and the top's synthesis, the floorplan check and scan shift simulation of each placed partition, the gate-level four-state check of each synthesized netlist, the failing case of each sign-off script that needs no routed layout, ``signoff run --early`` at each level, and the parity-squash revision's patch and function checks. The steps run in six lanes side by side:

* the function checks, one level after the other
* the reset checks and the failing cases that need nothing built
* the slice through placement, then the checks of its placed database, two at a time
* the action-data unit likewise
* the top's synthesis once both partitions are placed, because it reads their views, then its checks
* ``make eco-rtl``, a copy of the patch with one context line changed that must not apply, and the function checks of ``signoff/imem_slice_eco.toml`` and ``signoff/zeolite_imem_eco.toml`` on the patched copy

Each tool takes ``CI_JOBS`` cores (4 by default), so the lanes need about twice as many cores to finish in the time of the function checks. A step's report is printed when the step ends, and ``build/ci/times.txt`` gives each step's time in seconds. The last line counts the steps that passed, failed and failed as listed misses.

On three cores of the build machine, shared with other jobs, fresh clones of c03a388 with ``CI_JOBS=3`` took 66.7 minutes with the steps one after the other and 44.2 minutes with the lanes, and every step passed but the listed miss in both. There the function checks set the time (25.9 minutes of the serial run, 13.8 of them at the top), because every lane competes for the same three cores. The step times of a serial run at eacb718 with ``CI_JOBS=4`` (function checks 16.8 minutes, the partitions' flow 11.2 minutes) give about 17 minutes for the lanes when eight cores are free. A fresh clone of 3fdf86c with an empty home folder and ``CI_JOBS=4``, on a build machine whose other ten cores were routing, took 27.4 minutes and ended ``30 passed, 0 failed, 1 listed misses``.

Sign-off scripts
----------------

The sign-off command leaves a few of the project's targets to the project: timing of the whole die with every partition flat, utilization without the macros, the SLVT share, the channel widths, the M6 tracks over ``u_slice1``, the latency and bypass figures, the power of each SRAM and a four-state check of the gate-level netlist. A script in ``scripts/`` measures each of them. Every script prints its progress, ends with one line ``NAME PASS`` or ``NAME FAIL`` that gives the figure and the limit, and exits with a non-zero status on failure. A missing tool, file, report section or figure fails the script.

By default the scripts read the routed results of each level (``6_final.odb``, ``6_final.v`` and ``6_final.spef`` in the level's ORFS results folder). Until the levels are routed, you run them on the placed databases with the options given below.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Command
     - Figure
     - Limit
   * - ``scripts/flat_timing.sh``
     - Setup and hold WNS and TNS of the top read flat with one netlist copy and one SPEF for each of ``u_slice0`` to ``u_slice3`` and ``u_adu``, in each mode, one corner a session. Also the worst path of each partition boundary, and clock insertion and skew at every flop
     - Setup at SS, hold at SS and FF, at least 0 ps
   * - ``scripts/odb_check.sh utilization ODB``
     - Standard cells and taps, without fill and decap, over the core less the macros. Also the die area that the target gives for the measured cell area
     - 48% for ``imem_slice``, 52% for ``imem_adu``, within 2 points
   * - ``scripts/odb_check.sh slvt_share ODB``
     - SLVT cells over all standard cells, by count and by area, without taps, fill and decap
     - At most 28% of the cells
   * - ``scripts/odb_check.sh channels ODB``
     - Width of the four channels between ``u_slice0``, ``u_slice1``, ``u_adu``, ``u_slice2`` and ``u_slice3``
     - At most 12 um each
   * - ``scripts/odb_check.sh m6_tracks ODB``
     - Nets on M6 against the free M6 tracks (those outside the supply via stacks), at cuts 5 um apart across ``u_slice1``, from the guides of a globally routed top
     - Nets at most the free tracks at every cut
   * - ``scripts/odb_check.sh m6_columns ODB``
     - M6 overflow, wires and the capacity that the global router kept, by gcell column and row of a globally routed top and by region (partitions, channels, strips), read from the database's gcell grid and guides
     - No M6 overflow (``limit=N`` allows N)
   * - ``scripts/channel_cuts.tcl`` (report)
     - Nets through the mouth of each slice channel, below and above the band, against its M3 and M5 tracks
     - None, a report for floorplan decisions
   * - ``scripts/clock_groups.tcl`` (report)
     - Clock arrival at SS of each SRAM, of the read registers of each lane and bank, of each bank row's write registers and of the other registers, and each read group against its SRAM
     - None, a report for the clock tree
   * - ``scripts/bench_latency.sh``
     - ``FIGURE latency_cycles`` and ``FIGURE bypass_cycles`` of ``+test=workload``, which must also print ``BENCH PASS``
     - Latency at most 6 cycles, bypass exactly 2
   * - ``scripts/macro_power.sh --signoff OUT``
     - Power that the sign-off run's IR analysis charged each ``fakeram7_64x256`` instance on each supply net (the list ``::so::watts`` in ``ir/NET.tcl``), beside the instance's row of ``power/instances.tsv``. The IR drop figure covers the macro budget of the Zeolite-IMEM requirements (section Requirements, item 3) only if every SRAM was charged at least that budget. With ``--table FILE`` the ``total_w`` column of a power table is taken as the charge
     - At least 3 mW each
   * - ``scripts/gate_xcheck.sh LEVEL``
     - Control outputs with unknown bits in Icarus, with the kit's cell models, from the 12th cycle of a 24-cycle reset through 300 cycles after it. Inputs that start an action are held at 0 and every other input is X, as in ``make xcheck``
     - No unknown bit in ``alu_ctl``, ``iw_done``, ``st_flags``, ``st_perr`` (slice), ``bcw_valid``, ``bce_valid``, ``ecc_corr``, ``ecc_uncorr`` (``u_adu``) or ``alu_ctl``, ``reg_ack``, ``reg_rdata`` (top)

``scripts/odb_check.sh`` runs ``scripts/CHECK.tcl`` on the database in a fresh OpenROAD session and passes each ``NAME=VALUE`` after it to the script, for example ``tolerance=12`` for utilization or ``limit=10`` for the channels. ``slvt_share`` also reads a DEF with the kit's cells. Logs go to ``build/checks``.

Placed designs
~~~~~~~~~~~~~~

Before routing, you give each script its placed input:

.. code-block:: sh

   scripts/flat_timing.sh --estimate
   scripts/odb_check.sh utilization build/imem_slice/imem_slice.placed.odb tolerance=12
   scripts/odb_check.sh m6_tracks build/zeolite_imem/zeolite_imem.placed.odb timeout=3600 save=build/checks/zeolite_imem.placed_grt.odb
   scripts/gate_xcheck.sh --synth imem_slice

The macro power check has no placed form, because it reads what a sign-off IR analysis charged.

With ``--estimate`` the flat timing writes each level's netlist and placement parasitics from its placed database (the top's signal wires as M6, as in its own placement timing) and times with ideal clocks, so its clock insertion and skew are those of the unbuffered clock nets. Once routed, the default reads the extracted SPEF and propagates the clocks, and ``--netlist LEVEL=FILE`` and ``--spef LEVEL=FILE`` take the sign-off command's ``layout/final.v`` and ``parasitics/CORNER.spef`` instead. A placed top has no guides, so ``m6_tracks`` routes it globally (the top's routing layers, adjustment 0.25, at most 10 congestion iterations) and ``save`` keeps that result for the next run. A database that is routed must keep its guides, because the check does not read detailed wires. A tolerance of 12 points applies before the clock tree and the repairs, as in ``make check-imem_slice``.

The table gives what each script printed on the placed databases of ``make place`` and ``make place-zeolite_imem``, run with the scripts as committed on this branch. These are placement estimates, and the routed run replaces them.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Script
     - Result on the placed design
     - Verdict
   * - ``flat_timing.sh --estimate``
     - SS func: setup -33.4 ps (4 endpoints, all ``byp_out`` paths inside the top, the same path that the top's own placed timing reports), hold +11.6 ps. SS scan_shift: setup +650.5 ps, hold +22.1 ps. FF func: hold -14.8 ps, TNS -15,770.8 ps at 2,839 endpoints, before any hold repair. FF scan_shift: hold +5.3 ps. 19 minutes for the four sessions
     - FAIL
   * - ``utilization``
     - ``imem_slice`` 43.6% (-4.4 points, 4,461.3 of 10,234.7 um2, die at 48% 28,148.5 um2); ``imem_adu`` 49.7% (-2.3 points, 2,996.8 of 6,034.9 um2, die at 52% 5,835.7 um2)
     - PASS with ``tolerance=12``, FAIL with the default 2
   * - ``slvt_share``
     - ``imem_slice`` 3 of 31,442 cells, ``imem_adu`` 0 of 21,490, top 4 of 16,354
     - PASS
   * - ``channels``
     - 10.152, 10.152, 10.314 and 10.152 um from west to east
     - PASS
   * - ``bench_latency.sh``
     - Latency 6 cycles, bypass 2 cycles
     - PASS
   * - ``gate_xcheck.sh``
     - No unknown control bit in 311 checked cycles at each level, on the netlists written from the placed databases, and on the synthesized slice
     - PASS

The M6 check's placed figure was never seen: on the placed top its own global route ran into the runner's time limit. It has run on the top's global route of this pass instead (see Routed designs below).

The setup and hold misses at FF are expected before the clock tree, because hold is repaired only after it. The flat run shows every boundary path of the result's way with margin. The worst setup path from ``tr_*`` into ``u_adu`` has 356.7 ps of slack at SS, from ``u_adu`` to the slices 426.6 ps and from the slices to ``alu_ctl`` 223.0 ps.

Routed designs
~~~~~~~~~~~~~~

The table gives what each script printed on the routed levels of this pass: ``imem_adu`` after its timing ECO (runs/r16_adu_timing_eco.rst), ``imem_slice`` after two detailed-route passes (runs/r17_slice_routed.rst) and the top on the views of those two (runs/r18_top_routed.rst). The logs are in ``build/own``. The rebuilt action-data unit of runs/r20_adu_routed.rst gives 52.3% (PASS), SLVT 82 of 25,747 cells (0.32%, PASS), and the scan shift simulation and the four-state check pass on it; the rows below for it are from runs/r16 and describe the earlier unit.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Script
     - Result on the routed design
     - Verdict
   * - ``flat_timing.sh``
     - SS func: setup -649.9 ps (4,093 endpoints), hold -383.0 ps. SS scan_shift: setup +8.9 ps, hold -296.1 ps. FF func: hold -357.7 ps (7,508 endpoints). FF scan_shift: hold -309.7 ps. About 7 to 10 minutes a session, two sessions side by side
     - FAIL
   * - ``utilization``
     - ``imem_slice`` 38.7% (5,006.6 of 12,925.4 um2, die at 48% 29,280.2 um2); ``imem_adu`` 57.3% (die at 52% 6,737.5 um2)
     - FAIL (both)
   * - ``slvt_share``
     - ``imem_slice`` 4,194 of 36,129 cells (11.61%, 4,090 of them from the ECO); ``imem_adu`` 70 of 25,653 (0.27%); top 42 of 19,254 (0.22%)
     - PASS
   * - ``channels``
     - 10.152, 10.152, 10.314 and 10.152 um from west to east, on the routed top
     - PASS
   * - ``m6_tracks``
     - At most 464 nets on M6 against 1,888 free tracks (24.6%) at the cuts across ``u_slice1``, from the guides of the top's global route, which ended with 15,866 overflow
     - PASS
   * - ``bench_latency.sh``
     - Latency 6 cycles, bypass 2 cycles
     - PASS
   * - ``macro_power.sh --signoff``
     - 3.159 to 3.164 mW charged to each of the 12 SRAMs on both VDD and VSS by the IR analysis of the slice's whole sign-off run (runs/r17), the same as their totals in its power table (3.029 mW internal, 0.129 mW leakage)
     - PASS
   * - ``gate_xcheck.sh``
     - No unknown control bit in 311 checked cycles, on the final netlists of both partitions; top 311 cycles with the final netlists of all three levels, no unknown bit
     - PASS
   * - ``scan_shift_sim.sh``
     - Every chain passes on both routed partitions: 8 in ``imem_slice``, 6 in ``imem_adu``
     - PASS
   * - ``eco_rehearsal.tcl`` with ``SPEF``
     - -540.0, -89.3, -59.4 and -317.4 ps through the squash gates of lanes 0 to 3 on the routed slice, with its SPEF and propagated clocks
     - FAIL

Failing cases
~~~~~~~~~~~~~

Each script was seen to fail on the bad input below. The ones that need no layout can run in CI.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Command
     - Message
     - Needs
   * - ``scripts/flat_timing.sh --estimate --corner SS --mode func --spef imem_adu=build/flat_timing/imem_slice.spef``
     - ``FLAT_TIMING FAIL: ... does not fit the netlist``
     - Placed levels, 21 s
   * - ``scripts/odb_check.sh utilization build/imem_slice/imem_slice.placed.odb tolerance=1``
     - ``UTILIZATION FAIL: imem_slice 43.6%``
     - Placed slice
   * - ``scripts/odb_check.sh slvt_share tests/cases/slvt_heavy.def``
     - ``SLVT_SHARE FAIL: slvt_heavy 4 of 10 cells SLVT``
     - Nothing
   * - ``scripts/odb_check.sh channels build/zeolite_imem/zeolite_imem.placed.odb limit=10``
     - ``CHANNELS FAIL: widest channel 10.314 um``
     - Placed top
   * - ``scripts/odb_check.sh m6_tracks build/zeolite_imem/orfs/results/asap7/zeolite_imem/base/5_1_grt.odb share=20``
     - ``M6_TRACKS FAIL: 464 nets on M6 against 1888 free tracks at x 498.796 um over u_slice1, 24.6% (limit 20%)``
     - The top's global route
   * - ``scripts/odb_check.sh m6_columns tests/cases/m6_columns_unrouted.def``
     - ``M6_COLUMNS FAIL: the gcell grid of m6_columns_unrouted holds no M6 capacity, so no global route has filled it``
     - Nothing
   * - ``ODB=tests/cases/pin_order_swapped.def scripts/pin_order.tcl``
     - ``PIN_ORDER FAIL: pin_order_swapped, 1 problem`` (ALU 1 not east of ALU 0)
     - Nothing
   * - ``scripts/bench_latency.sh --log tests/cases/bench_latency_slow.log``
     - ``BENCH_LATENCY FAIL: latency 7 cycles (limit 6), bypass 3 cycles``
     - Nothing
   * - ``scripts/macro_power.sh --table tests/cases/macro_power_under.tsv``
     - ``MACRO_POWER FAIL: 1 of 3 SRAMs charged less than 3 mW ...``
     - Nothing
   * - ``scripts/gate_xcheck.sh --synth --edit tests/cases/gate_xcheck_no_reset.sed imem_slice``
     - ``GATE_XCHECK FAIL: imem_slice: 311 cycles checked, 622 checks found unknown control bits``
     - Synthesized slice, 15 s
   * - ``scripts/scan_shift_sim.sh --break tests/cases/scan_shift_top_broken.txt zeolite_imem``
     - ``SCAN FAIL`` (chains 9, 33, 38, 40 and 41 fail)
     - Placed levels, 285 s
   * - ``make ir-sources-zeolite_imem`` with the sources of the 1,155 um die
     - ``differs ... (756 against 861 points)``
     - The top's database

The sed script cuts every cell pin from ``rst_n`` in a copy of the netlist. ``u_adu`` is no test for it, because its control outputs follow ``tr_valid`` within a cycle whether or not reset acts.

Full sign-off
~~~~~~~~~~~~~

``make signoff`` builds every level to GDS (``final-imem_slice``, ``final-imem_adu`` and then the top's ``TOP_FINAL_TARGET``, ``final-zeolite_imem`` unless you set it), checks that the top's IR sources in ``signoff/zeolite_imem_sources.toml`` are those that ``flow/zeolite_imem/ir_sources.tcl`` writes from its final database (``make ir-sources-zeolite_imem``), runs ``signoff run`` on each level's configuration, which covers both modes, with its own ``--out`` under ``build/signoff_all/signoff``, and then every script above, the scan shift simulation of both routed partitions and of the routed top through all 42 chains, with its failing case, and the parity-squash revision's steps (``make eco-rtl``, the ECO on the routed slice, a whole ``signoff run`` of both of its configurations, and latency and bypass from its bench). The ECO step fails until the base slice's run in the same target gives SIGNOFF PASS, because the revision's frozen check compares against that database. ``make signoff-eco`` runs the revision's steps alone. Each step keeps its log in ``build/signoff_all`` and adds its last line to ``build/signoff_all/summary.txt``. A failed step does not stop the others, and the target fails if any step failed. ``make signoff-checks`` repeats the checks without building. The macro power check reads the power table and the IR analysis of the slice's sign-off run, and the M6 check reads the top's ``5_1_grt.odb``. The whole target has not been run: this pass ran its steps one by one (Routed designs above). A trial of ``make signoff-checks SIGNOFF_LEVELS= PARTITIONS=``, which leaves out the per-level steps, failed the flat timing, channel, M6 and macro power steps on their missing files, passed the bench latency step and failed the target, as it should.
