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
     - Latency of one isolated result and of one bypass word, then 4,000 measured cycles with all four lanes valid in every cycle (hits and misses) and every ALU issuing
     - None
   * - ``+test=idle``
     - Lanes idle at random with random values on their inputs, lane 2 alone with lane 0 idle, lane 0 idle under busy lanes, and misses with random action data. No ECC or parity report may appear
     - O1
   * - ``+test=idle +xidle``
     - The same with X on every input that the block must ignore (four-state under Icarus only)
     - O1
   * - ``+test=parity``
     - Instructions with bad parity. Two errors without a clear count 2 and four lanes in one cycle count 4. An error between a status read and its clear survives the write-back, and a flag cleared under errors in every cycle stays set. Mixed traffic follows
     - O2, L4
   * - ``+test=ecc``
     - A single-bit error at each of the 72 positions of every half, double-bit errors, ``ECC_FLAGS`` cleared bit by bit, counters cleared by any write, random errors under traffic, and both counters driven to saturation
     - None
   * - ``+test=commit``
     - A commit to lane 1 while lane 1 carries a result in every cycle, with status reads and a default-table write served meanwhile. Overrun from a buffer write and from a commit, the write going through on one idle cycle, cancel, a later commit that shows the dropped buffer word never landed, and commits pending in all four slices
     - L1
   * - ``+test=core_reset``
     - ``rst_n`` alone under traffic, during a read, during a write and before a request. Status and the pending commit are cleared, the results sampled on the fourth and fifth edges after the release are dropped and taken, and a request in the first ``cfg_clk`` cycle after the release is served
     - L2
   * - ``+test=cfg_reset``
     - ``cfg_rst_n`` alone during a read, with ``reg_ack`` high, during a write and with no transfer, while traffic runs and a commit waits. A request in the first ``cfg_clk`` cycle after each release must return its own data
     - L2
   * - ``+test=dt_update``
     - Twelve updates of one default-table entry under continuous misses on that table. Each result set shows the whole old or the whole new entry, never the old after the new
     - L3
   * - ``+test=regmap``
     - ``INFO``, reset values, write-only and unlisted addresses, ignored address bits and undefined bits, staging and entry readback, writes to read-only registers, and one corrected half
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

The stimulus comes from two xorshift generators seeded by ``+seed`` (1 when it is absent), one for the table results and one for the test sequence. Memories can only be written through the register port, so every run loads four instruction addresses (3, 17, 42 and 58) for every lane, slice and bank, and all 16 default-table entries, before it sends traffic. Lane 0 is loaded from buffers in which every slot has a write mask, so every ALU issues whenever lane 0 is valid. The other lanes carry idle slots. Runs that need more load addresses 50, 51 or 60 for the lanes that use them. Hits and default entries point only at loaded addresses, and the model reports an error if a valid lane ever reads a word that was never written.

The bench checks the following in every run.

* ``alu_ctl`` (all bits) and ``byp_out`` are compared with the model in every ``clk`` cycle.
* Every register read is compared with the model. Many reads are also compared with a value written into the run itself.
* ``reg_rdata`` is 0 while ``reg_ack`` is low and after a write, and does not change while ``reg_ack`` is high.
* ``reg_ack`` rises only while a request is open, never within two ``cfg_clk`` edges of the request, and within 24 ``cfg_clk`` cycles of it while both resets are released.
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

The runs below were made with the Verilator build of the bench against the RTL of commit ``cd9767f`` (``NSLOT`` at 40), with seed 1. The times are wall-clock times of each run on the shared build machine, build excluded. Together the ten runs took 8.2 s, against the limit of 40 s. All ten also passed with seeds 2 to 5.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Run
     - Core cycles
     - Time (s)
     - Result
   * - ``+test=workload``
     - 39,700
     - 0.79
     - pass
   * - ``+test=idle``
     - 38,191
     - 0.72
     - pass
   * - ``+test=idle +xidle``
     - 38,191
     - 0.70
     - pass
   * - ``+test=parity``
     - 47,442
     - 0.95
     - pass
   * - ``+test=ecc``
     - 56,895
     - 1.22
     - pass
   * - ``+test=commit``
     - 42,819
     - 0.79
     - pass
   * - ``+test=core_reset``
     - 39,621
     - 0.72
     - pass
   * - ``+test=cfg_reset``
     - 39,626
     - 0.82
     - pass
   * - ``+test=dt_update``
     - 38,951
     - 0.81
     - pass
   * - ``+test=regmap``
     - 25,302
     - 0.72
     - pass

The workload run printed these figures:

.. code-block:: text

   FIGURE latency_cycles 6
   FIGURE bypass_cycles 2
   FIGURE workload_start_ns 31123.5
   FIGURE workload_end_ns 34675.5
   FIGURE alu_ops_per_cycle 160.00
   FIGURE alu_slots 160
   FIGURE cycles 4000

``workload_start_ns`` and ``workload_end_ns`` bound the measured window, so that power can be taken from the same cycles. In the default-table run, 173 result sets showed the new entry and 123 the old one while a commit was in flight, so both outcomes were exercised. Outside resets, ``reg_ack`` came 5 to 8 ``cfg_clk`` edges after ``reg_req``.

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

The first four were made before the commit run gained its check of the dropped buffer word, a change that none of them executes. The others used the bench as it stands. The ECC run was stopped after 21 minutes without a verdict, because its 16,400 saturation cycles with every lane in error are slow under Icarus, so it has passed under Verilator only.

Every check of the bench was seen to fail once. Each of the following faults was put into a copy of the model or the bench under ``build/``, and the named run failed on it.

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

What is not checked
-------------------

* ``alu_ctl`` in the three ``clk`` cycles after ``rst_n`` falls, for which the Interface chapter gives no value.
* ``reg_ack`` in the first two ``cfg_clk`` edges of a core reset and the first edge of a register-port reset.
* That a set of a sticky flag wins over a clear in the same core cycle. The register port is asynchronous, so the bench cannot place a clear in a chosen cycle. It checks instead that a flag cleared while errors arrive in every cycle reads 1.
* That a report is lost in the cycle in which its counter is cleared. Counters are cleared only when no report is in flight.
* Errors of three or more bits in one half, whose report the Specification leaves open.
* Saturation of ``PERR_CNT``. It would need 16,384 cycles with four lanes in error in one slice, and only the ECC counters are driven to 0xFFFF.
* ``IW_BUF`` writes to the buffer words that do not exist (words 4 to 7 of bank 2 with ``NSLOT`` at 40) while a commit is pending. The Interface chapter does not say whether they set ``overrun``, so the runs write those words only when nothing is pending. Their effect is not visible at the ports, because the slots that they would hold drive no ALU and raise no parity error.
* The exact core cycle of a commit, of ``iw_done`` and of the clearing of ``pending``. Software cannot observe these, and the runs compare ``pending`` only where it is stable.
* Whether a write abandoned by a register-port reset takes effect. The run writes the register again and checks that value.
* ``IW_BUF`` addresses of bank 3 and above ``0x13FF`` are only read, never written, because the Interface chapter does not list them.
* Scan. ``scan_en`` and ``test_mode`` are held at 0 and ``scan_out`` is not compared, so the reset bypass in ``test_mode`` and the test enable of the clock gates are not exercised.
