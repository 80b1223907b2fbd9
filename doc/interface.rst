Interface
=========

This chapter specifies what you see at the ports and registers of ``inter_pred``. It is complete enough to build a testbench from. The arithmetic of the prediction is in :doc:`datapath`, and the clocking and floorplan in :doc:`specification`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Logic it serves
   * - ``clk``
     - 1.1 GHz (909 ps) or 1.2 GHz (833 ps), by speed grade
     - datapath, sequencer, window fetch, memory BIST, write-back stages
   * - ``pclk``
     - 200 MHz (5 ns)
     - APB registers
   * - ``tck``
     - 50 MHz (20 ns); 100 MHz in scan shift
     - TAP controller and its data registers

The three clocks are asynchronous to one another. Every port belongs to one clock, given in the port tables below, and is sampled or launched on that clock's rising edge. ``pclk`` and ``tck`` may stop at any time, and ``clk`` while the core is idle and ``wb_in`` carries nothing. ``tap_tdo`` is launched on the rising edge of ``tck``, not the falling edge that a boundary-scan TAP uses; see :doc:`integration`.

Ports
-----

All ports are active high unless the name ends in ``_n``. Budgets are the input and output delays outside the block, counted from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - ``clk``
     - command handshake (360 ps budget, west edge)
   * - ``cmd_data``
     - in
     - 128
     - ``clk``
     - command beat
   * - ``tpl_valid``, ``tpl_ready``
     - in, out
     - 1
     - ``clk``
     - template handshake (410 ps, west)
   * - ``tpl_data``
     - in
     - 64
     - ``clk``
     - four template samples
   * - ``pred_valid``, ``pred_ready``
     - out, in
     - 1
     - ``clk``
     - prediction handshake (410 ps, east)
   * - ``pred_data``
     - out
     - 40
     - ``clk``
     - four 10-bit prediction samples
   * - ``wb_in``
     - in
     - 512
     - ``clk``
     - write-back feed-through in (455 ps, west)
   * - ``wb_out``
     - out
     - 512
     - ``clk``
     - ``wb_in`` delayed by exactly two ``clk`` cycles (455 ps, east)
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
     - ``clk``
     - AXI4 read address handshake (500 ps, north)
   * - ``axi_araddr``
     - out
     - 40
     - ``clk``
     - byte address, always 16-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - ``clk``
     - beats in the burst, less one
   * - ``axi_arsize``, ``axi_arburst``, ``axi_arid``
     - out
     - 3, 2, 1
     - ``clk``
     - constant: 16-byte beats (``3'b100``), INCR (``2'b01``), ID 0
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1
     - ``clk``
     - AXI4 read data handshake
   * - ``axi_rdata``
     - in
     - 128
     - ``clk``
     - read data, eight 16-bit samples
   * - ``axi_rresp``, ``axi_rlast``, ``axi_rid``
     - in
     - 2, 1, 1
     - ``clk``
     - response, last beat, ID (expected 0)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB control (2.5 ns budget, south)
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - ``pclk``
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - transfer done, error
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - in, in, out
     - 1
     - ``tck``
     - IEEE 1149.1 test access port (half the ``tck`` period, south)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - shift clock
     - scan shift enable; test mode (south)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - shift clock
     - the sixteen scan chains
   * - ``clk``, ``pclk``, ``tck``
     - in
     - 1
     -
     - clocks (south)
   * - ``rst_n``, ``presetn``, ``trst_n``
     - in
     - 1
     -
     - core, APB and TAP resets, active low (south)

Every input goes to a register placed at its edge, and every output comes from one. The handshake outputs ``cmd_ready``, ``tpl_ready``, ``pred_valid``, ``axi_arvalid`` and ``axi_rready`` pass through one more gate, which closes them around a core reset (see below). Each edge has its own copy of the gate's register. ``test_mode`` and ``scan_en`` must be low in functional operation and during BIST.

Valid and ready
---------------

The command, template and prediction ports and both AXI channels follow the AXI handshake rules. A beat is transferred at a rising edge of ``clk`` at which both valid and ready are high. Once the sender has raised valid it holds valid and the data unchanged until the transfer. The receiver may raise or lower ready at any time. The block never waits for ``pred_ready`` before raising ``pred_valid``.

Commands
--------

A command describes one 16x16 coding unit (CU) and is exactly three 128-bit beats. Reserved fields must be zero and are ignored.

Beat 0, the CU header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 12:0
     - ``cu_x``
     - luma column of the CU's top-left sample, a multiple of 16, below the luma width
   * - 25:13
     - ``cu_y``
     - luma row, a multiple of 16, below the luma height
   * - 27:26
     - ``hyp_count``
     - number of hypotheses less one (0 to 3)
   * - 28
     - ``tm_enable``
     - refine hypotheses 1 to 3 by template matching; a template follows on the template port
   * - 29
     - ``obmc_top``
     - blend the top boundary with the top neighbor's prediction
   * - 30
     - ``obmc_left``
     - blend the left boundary with the left neighbor's prediction
   * - 31
     -
     - reserved
   * - 47:32
     - ``top_mv_x``
     - top neighbor's vector, x, signed, 1/16 luma sample
   * - 63:48
     - ``top_mv_y``
     - top neighbor's vector, y
   * - 65:64
     - ``top_ref``
     - top neighbor's reference picture (0 to 3)
   * - 81:66
     - ``left_mv_x``
     - left neighbor's vector, x
   * - 97:82
     - ``left_mv_y``
     - left neighbor's vector, y
   * - 99:98
     - ``left_ref``
     - left neighbor's reference picture
   * - 127:100
     -
     - reserved

Beats 1 and 2 hold hypotheses 0 and 1, and 2 and 3, one in each 64-bit half (hypothesis 0 in bits 63:0 of beat 1). Fields of a hypothesis beyond ``hyp_count`` are ignored.

.. list-table::
   :header-rows: 1

   * - Bits (in the half)
     - Field
     - Meaning
   * - 15:0
     - ``mv_x``
     - vector, x, signed, 1/16 luma sample (1/32 chroma sample)
   * - 31:16
     - ``mv_y``
     - vector, y
   * - 33:32
     - ``ref``
     - reference picture (0 to 3)
   * - 37:34
     - ``weight``
     - blend weight w, signed, -8 to 7, in eighths; unused for hypothesis 0
   * - 63:38
     -
     - reserved

Commands are executed in order. The block holds up to two commands beyond the one it is executing, so ``cmd_ready`` can stay high through bursts of back-to-back commands. A CU is executing from the start of its passes. While its windows are filled it is one of the two held, so from idle two commands are taken at once and the third when the first CU's passes start.

Templates
---------

For every command with ``tm_enable`` set, the template port carries that CU's template: 32 beats of four 10-bit samples, each sample in the low 10 bits of a 16-bit lane (sample 0 in bits 9:0). Bits 15:10 of each lane are ignored. Templates arrive in the order of their commands, and a template may arrive before or after its command.

.. list-table::
   :header-rows: 1

   * - Beats
     - Samples
   * - 0 to 15
     - above template, rows ``cu_y-4`` to ``cu_y-1``, row by row, each row as four beats from column ``cu_x`` to ``cu_x+15``
   * - 16 to 31
     - left template, rows ``cu_y`` to ``cu_y+15``, one beat a row, columns ``cu_x-4`` to ``cu_x-1``

The block holds two templates. A command with ``tm_enable`` set waits for its template before its passes start, even when ``hyp_count`` is 0.

Prediction
----------

Each CU gives 96 beats on ``pred_data``, in this order: 64 beats of luma, then 16 of Cb, then 16 of Cr. A beat holds four horizontally adjacent samples of one row, the leftmost in bits 9:0. Within a component the beats run in vertical strips four samples wide, from the left strip to the right, and within a strip from the top row to the bottom. Luma beat ``b`` therefore holds row ``b mod 16`` and columns ``4*(b div 16)`` to ``4*(b div 16)+3``. Chroma beat ``b`` holds row ``b mod 8`` and columns ``4*(b div 8)`` to ``4*(b div 8)+3`` of the 8x8 block. The order does not depend on the interpolator's column count. CUs are returned in command order.

Reference fetch
---------------

The block reads reference samples over its AXI4 read master. A reference picture is 4:2:0 and planar, with 10-bit samples stored as little-endian 16-bit words (bits 15:10 are ignored). The luma sample at column x and row y lies at ``luma_base + y*luma_stride + 2*x``, and the chroma samples of each plane at ``chroma_base + y*chroma_stride + 2*x``, with the bases and strides of the APB registers. Every request is an INCR burst of 16-byte beats with ID 0 that does not cross a 4 KB boundary, and at most 16 bursts are outstanding. The data of a burst whose response is not OKAY is used as it comes, and sets ``STATUS.AXI_ERROR``.

Samples outside the picture are taken from the nearest sample inside it, first by clamping the row and then the column. The block reads only addresses inside the picture, so a vector may point anywhere.

Write-back feed-through
-----------------------

``wb_out`` equals ``wb_in`` of two ``clk`` edges earlier, in every cycle. The two register stages have no reset and keep passing data through a core reset, a BIST run and APB or TAP activity.

APB registers
-------------

The APB slave has no wait states: ``apb_pready`` is high in the access phase of every transfer, except while the APB domain is in reset. Addresses are byte addresses of 32-bit registers. An access to an address not listed, or a write to a read-only register, completes with ``apb_pslverr`` and changes nothing, and its read data is 0. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``BUILD``
     - RO
     - 0x1A70_0104
     - [31:16] block code 0x1A70, [15:8] version 1, [7:0] interpolator columns (2 or 4)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``: the core accepts commands
   * - 0x008
     - ``STATUS``
     - RO, core side
     - 0
     - [0] ``BUSY``: a command is queued or in progress, from the cycle in which its first beat is taken, and with ``ENABLE`` 0 also while ``cmd_ready`` is high; [1] ``AXI_ERROR``: a read response was not OKAY since the last core reset
   * - 0x010
     - ``PIC_SIZE``
     - RW, config
     - 0
     - [12:0] luma width, [28:16] luma height, each a multiple of 16 from 16 to 8176
   * - 0x014
     - ``LUMA_STRIDE``
     - RW, config
     - 0
     - [19:4] luma line stride in 16-byte units (bits 3:0 read 0)
   * - 0x018
     - ``CHROMA_STRIDE``
     - RW, config
     - 0
     - [19:4] chroma line stride in 16-byte units
   * - 0x100 + 0x20*r
     - ``REF_Y_LO`` (r = 0 to 3)
     - RW, config
     - 0
     - [31:4] bits 31:4 of reference r's luma base (bits 3:0 read 0)
   * - 0x104 + 0x20*r
     - ``REF_Y_HI``
     - RW, config
     - 0
     - [7:0] bits 39:32 of the luma base
   * - 0x108 + 0x20*r
     - ``REF_CB_LO``
     - RW, config
     - 0
     - [31:4] Cb base, bits 31:4
   * - 0x10C + 0x20*r
     - ``REF_CB_HI``
     - RW, config
     - 0
     - [7:0] Cb base, bits 39:32
   * - 0x110 + 0x20*r
     - ``REF_CR_LO``
     - RW, config
     - 0
     - [31:4] Cr base, bits 31:4
   * - 0x114 + 0x20*r
     - ``REF_CR_HI``
     - RW, config
     - 0
     - [7:0] Cr base, bits 39:32

The core works from its own copy of the configuration registers (marked config). It takes the copy once it sees ``CTRL.ENABLE`` high and holds no command, and every command uses the copy in force when its first beat is taken, through an APB reset too. A write to a configuration register while ``CTRL.ENABLE`` is 1 completes with ``apb_pslverr`` and is ignored. Reads are always allowed.

``CTRL.ENABLE`` reaches the core through a synchronizer. While the core sees it low, ``cmd_ready`` stays low. Once it is set, ``cmd_ready`` rises at the sixth ``clk`` edge after the ``pclk`` edge of the write (the seventh with synchronizer phase), or, if the core still holds commands, at the fourth ``clk`` edge after their last prediction beat. Clearing it stops the acceptance of new commands, and the commands already accepted complete. A command whose first beat has been taken is always taken whole. Poll ``STATUS.BUSY`` for 0 before you change the configuration.

``STATUS`` is read from the core through synchronizers. A first beat taken, the last prediction beat and a read beat that is not OKAY each show in a read whose setup phase ends at the third ``pclk`` edge (the fourth with synchronizer phase) after the ``clk`` edge that follows the beat, so up to one ``clk`` and three ``pclk`` cycles after it. An access to ``STATUS`` whose setup phase ends from the third ``pclk`` edge at which ``rst_n`` is seen low up to the second at which it is seen high again completes with ``apb_pslverr`` and reads 0 (each edge one later with synchronizer phase).

TAP and BIST registers
----------------------

The TAP is an IEEE 1149.1 controller with the 16 standard states, a 4-bit instruction register and the data registers below, selected by the instruction. The Capture-IR value is ``0001``. Test-Logic-Reset selects ``IDCODE``. An instruction not listed selects ``BYPASS``. Every register shifts from ``tap_tdi`` towards ``tap_tdo``, least significant bit first out. In Shift-IR and Shift-DR, ``tap_tdo`` shows bit 0 of the selected register from the rising edge that enters the state, and the next bit after each rising edge that shifts. The block has no boundary-scan register.

The instruction register takes the shifted instruction at the falling edge of ``tck`` in Update-IR. ``BIST_CTRL`` takes the shifted value at the falling edge in Update-DR while ``BIST_CTRL`` is selected. At the falling edge in Test-Logic-Reset the instruction register loads ``IDCODE`` and ``BIST_CTRL`` is cleared. ``trst_n`` low clears both at once, without a clock. A new instruction or ``BIST_CTRL`` value therefore acts while ``tck`` is low in Update-IR or Update-DR, and stays in effect if ``tck`` stops there.

The TAP differs from IEEE 1149.1 in two ways, which the chip's test description must allow for:

- ``tap_tdo`` is launched on the rising edge of ``tck``, not the falling edge (see :doc:`integration`).
- The manufacturer field of ``IDCODE`` is 0, which is no JEDEC code.

Instructions
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - Data register
     - Length
     - Access
   * - ``0001``
     - ``IDCODE``
     - ``IDCODE``
     - 32
     - read only
   * - ``1000``
     - ``BIST_CTRL``
     - ``BIST_CTRL``
     - 13
     - read and write
   * - ``1001``
     - ``BIST_STATUS``
     - ``BIST_STATUS``
     - 15
     - read only
   * - ``1010``
     - ``BIST_ADDR``
     - ``BIST_ADDR``
     - 96
     - read only
   * - ``1111`` and every other code
     - ``BYPASS``
     - ``BYPASS``
     - 1
     - captures 0

A read-only register ignores what is shifted in. ``BIST_CTRL`` captures its own value, so a shift reads the old value while it loads the new one, and an Update-DR without a shift loads the captured value back.

Data registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 44

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - ``IDCODE``
     - 31:28
     - version
     - 2
     - constant, the TAP and BIST function (see below)
   * -
     - 27:12
     - part
     - 0x0A70
     - constant
   * -
     - 11:1
     - manufacturer
     - 0
     - constant
   * -
     - 0
     -
     - 1
     - constant, as IEEE 1149.1 requires
   * - ``BIST_CTRL``
     - 0
     - ``RUN``
     - 0
     - a rise from 0 to 1 requests a run, and 0 aborts one and clears the results
   * -
     - 12:1
     - ``MASK``
     - 0
     - bit m set tests macro m; sampled when the run is requested
   * - ``BIST_STATUS``
     - 0
     - ``DONE``
     - 0
     - the run has ended and the results are valid
   * -
     - 1
     - ``BUSY``
     - 0
     - a run is requested or in progress, including the wait for the core to become idle
   * -
     - 2
     - ``PASS``
     - 0
     - with ``DONE``: no tested macro failed
   * -
     - 14:3
     - ``FAIL``
     - 0
     - with ``DONE``: bit m set if macro m was tested and failed
   * - ``BIST_ADDR``
     - 8m+7:8m
     - ``ADDR`` of macro m
     - 0
     - with ``DONE``: the address of macro m's first failing read, 0 for a macro that passed or was not tested
   * - ``BYPASS``
     - 0
     -
     - 0
     - captures 0

``IDCODE`` reads 0x20A7_0001. Its version field marks the TAP and BIST function as you see it at the ports. Version 2 updates the instruction register and ``BIST_CTRL`` at the falling edge of ``tck``, as described above. Version 1 (0x10A7_0001, releases 1.0 to 1.2) updates them at the rising edge that leaves Update-IR or Update-DR, half a period later. The field does not mark the layout or the speed grade, so you cannot tell through the TAP which layout a block carries or at which core clock it may run its March test.

``trst_n`` and Test-Logic-Reset clear ``BIST_CTRL`` and select ``IDCODE``. The ``BIST_STATUS`` and ``BIST_ADDR`` fields are those of the ``clk`` domain, cleared by ``rst_n``. ``DONE`` and ``BUSY`` reach ``tck`` through two-flop synchronizers, so a capture shows them two ``tck`` edges late. ``PASS``, ``FAIL`` and ``BIST_ADDR`` are captured as 0 until the synchronized ``DONE`` is 1, and hold from then until ``RUN`` is cleared. While a run is in progress they therefore read 0, even after a macro has failed.

Macro numbers, which index ``MASK``, ``FAIL`` and ``BIST_ADDR``:

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Size
     - Use
   * - 0 to 3
     - ``u_reference_store.u_bank_a0`` to ``u_bank_a3``
     - 256x64
     - reference group A (windows 0 and 2), word n in macro n mod 4
   * - 4 to 7
     - ``u_reference_store.u_bank_b0`` to ``u_bank_b3``
     - 256x64
     - reference group B (windows 1 and 3)
   * - 8, 9
     - ``u_accumulator.u_bank0``, ``u_bank1``
     - 64x256
     - accumulation banks 0 and 1
   * - 10
     - ``u_template_match.u_template_ram``
     - 128x64
     - templates
   * - 11
     - ``u_obmc_blender.u_boundary_ram``
     - 128x64
     - neighbor-vector boundary predictions

March test
~~~~~~~~~~

A run tests every macro whose ``MASK`` bit is set, all in parallel at the ``clk`` rate, with March C- over addresses 0 to 255. A 64x256 macro takes part at addresses 0 to 63 and a 128x64 macro at 0 to 127, and sits idle in the other cycles of each element. Each operation takes one cycle. The test runs first with a solid background, in which every bit of a word is the element's data bit, and then with a checkerboard, in which the odd bits of an even address and the even bits of an odd address take the inverted data bit.

.. list-table::
   :header-rows: 1

   * - Element
     - Addresses
     - Operations
     - Cycles
   * - 0
     - 0 to 255
     - write 0
     - 256
   * - 1
     - 0 to 255
     - read 0, write 1
     - 512
   * - 2
     - 0 to 255
     - read 1, write 0
     - 512
   * - 3
     - 255 to 0
     - read 0, write 1
     - 512
   * - 4
     - 255 to 0
     - read 1, write 0
     - 512
   * - 5
     - 0 to 255
     - read 0
     - 256
   * - one background
     -
     -
     - 2,560

A read that differs from the expected word in any bit fails its macro. Operation i of a background (counted from 0) is issued in the i-th cycle of the March test, so a bit that always reads 1 fails first in element 1, at operation 256 + 2a for address a, and a bit that always reads 0 fails first in element 2, at operation 768 + 2a.

With the core idle, ``DONE`` rises in the ``clk`` domain 5,133 ``clk`` cycles (4.67 us at 1.1 GHz, 4.28 us at 1.2 GHz) after the ``tck`` edge that sets ``RUN``, give or take one cycle of synchronizer phase: 7 cycles to synchronize ``RUN`` and let the core's last transfers land, 5,120 cycles of operations, 5 cycles for the last compares and 1 for the result register. ``tpl_ready`` is low for 5,126 of them, while the macros are under test. With the core busy, the run first waits until the core is idle.

Running the test
~~~~~~~~~~~~~~~~

Start a run only with no template outstanding, and send no template from the request until ``DONE``, because the macros' contents are lost, the templates held in the block among them. A tester runs the test through the TAP as follows:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Step
     - Scan
     - Effect
   * - 1
     - IR ``1000``, DR ``{MASK, 0}``
     - selects ``BIST_CTRL`` and sets the mask with ``RUN`` 0
   * - 2
     - DR ``{MASK, 1}``
     - requests the run at the falling edge of ``tck`` in Update-DR
   * - 3
     - IR ``1001``, then DR of 15 bits, repeated
     - polls ``BIST_STATUS`` until ``DONE`` is 1; each poll takes about 20 ``tck`` periods, so a run with the core idle ends within about 12 polls at 50 MHz
   * - 4
     - (the capture that shows ``DONE``)
     - ``PASS`` and ``FAIL`` of that capture are the result
   * - 5
     - IR ``1010``, DR of 96 bits
     - reads the first failing address of each macro, macro 0 first out
   * - 6
     - IR ``1000``, DR ``{MASK, 0}``
     - clears ``RUN``, which clears ``DONE``, ``BUSY``, the results and the addresses

``BUSY`` is 1 from the request until ``DONE``. From the request to ``DONE``, ``cmd_ready`` is low once any command already begun is complete, and ``tpl_ready`` is low while the March test runs. With ``ENABLE`` 1, ``cmd_ready`` rises again at the ``clk`` edge after ``DONE`` rises. ``DONE`` and the results hold until ``RUN`` is cleared or the core is reset (see `During a run`_).

During a run
~~~~~~~~~~~~

A run is requested only by a rise of ``RUN``, seen in ``clk`` through a synchronizer while the core is out of reset. The outcome of each event during a run, counted in ``clk`` edges from the ``tck`` edge that updates ``BIST_CTRL``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - ``MASK`` loaded with ``RUN`` kept at 1
     - no effect on the run in progress or waiting, which keeps the mask taken at the rise of ``RUN``; the new mask applies from the next rise
   * - ``RUN`` cleared while the run waits for the core or while the March test runs
     - the run stops at the third edge, where ``BUSY`` falls and ``tpl_ready`` may rise again, and the macros return to the core with undefined contents; ``DONE``, ``PASS``, ``FAIL`` and ``BIST_ADDR`` read 0
   * - ``trst_n``, or Test-Logic-Reset reached through ``tap_tms``
     - as ``RUN`` cleared, since ``BIST_CTRL`` is cleared
   * - ``rst_n`` low during the run
     - the run stops when the internal reset acts (see `Resets`_). ``BUSY`` and ``DONE`` read 0 in every capture from the third ``tck`` edge after that on, and the results read 0 whenever ``DONE`` does, while a capture that still shows ``DONE`` 1 shows the run's results. With ``RUN`` kept at 1 no run starts after the release, so ``DONE`` stays 0 until ``RUN`` is cleared and set again; the core accepts commands after the release as after any core reset
   * - ``RUN`` cleared after ``DONE``
     - ``DONE``, ``PASS``, ``FAIL`` and ``BIST_ADDR`` read 0 in every capture from the third ``tck`` edge after the update on

Resets
------

Each domain has its own reset, and a reset of one domain alone leaves the others running.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Logic cleared
     - Effect on the other domains
   * - ``rst_n``
     - command queue, sequencer, window fetch, datapath, BIST controller and their port registers; every command, template and outstanding read is dropped
     - write-back stages pass data on; APB accesses to ``STATUS`` complete with ``apb_pslverr``; a BIST run is aborted, and ``BIST_STATUS`` reads ``DONE`` 0 until ``RUN`` is cleared and set again
   * - ``presetn``
     - APB registers, which return to their reset values; ``CTRL.ENABLE`` falls, so the core stops accepting commands and finishes the ones it has
     - the commands already taken complete with the configuration copy in force when they were taken
   * - ``trst_n``
     - TAP state (to Test-Logic-Reset), instruction register and ``BIST_CTRL``; asynchronous, with ``tck`` stopped if need be
     - a BIST run in progress is aborted, since ``RUN`` falls

``rst_n`` and ``presetn`` are sampled by their clocks. The clock must run while the reset is low, for at least four cycles. The sequence around a core reset is as follows, counting edges of ``clk`` from the first one at which ``rst_n`` is seen low (edge 1):

- The handshake outputs ``cmd_ready``, ``tpl_ready``, ``axi_arvalid``, ``axi_rready`` and ``pred_valid`` are low from edge 3 onwards, so that no transfer completes at edge 4 or later.
- A transfer that completes at edge 1, 2 or 3 is taken by logic that is not yet in reset, and is then discarded.
- The internal reset is asserted after edge 3, and the logic takes its reset state at edge 4.
- After ``rst_n`` rises, the handshake outputs may rise at the fourth edge at which it is seen high, and the logic behind them is then out of reset. With ``CTRL.ENABLE`` 1 and no BIST run requested, ``cmd_ready`` rises at the seventh such edge, once the core has taken its configuration copy. An access that waits at the port from the first cycle after the release is taken as soon as its ready is high.

``rst_n`` is also the ARESETn of the AXI port, and the chip resets the fabric's port with it, so no read response from before a core reset reaches the block after it. ``axi_arvalid`` falls within three ``clk`` edges of ``rst_n`` falling, and the fabric ignores the port while it is in reset.

``presetn`` behaves alike on ``pclk``: ``apb_pready`` is low from the second ``pclk`` edge at which ``presetn`` is seen low until the third at which it is seen high again.

``trst_n`` acts at once, without a clock, and is released without a synchronizer, so that the first ``tck`` edge after release counts. It also clears the ``tap_tdo`` register, which is low outside the Shift-IR and Shift-DR states. A release in the time step of a falling edge of ``tck`` leaves ``IDCODE`` selected and ``BIST_CTRL`` clear, because the TAP is still in Test-Logic-Reset at that edge. Reaching Test-Logic-Reset through ``tap_tms`` clears ``BIST_CTRL`` as ``trst_n`` does.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - APB write to a configuration register while the core may use it
     - refused with ``apb_pslverr`` while ``CTRL.ENABLE`` is 1; with ``ENABLE`` 0 the write completes and applies only to commands taken after ``ENABLE`` is set again
   * - APB write to ``CTRL`` during a command
     - the core sees the new ``ENABLE`` within three ``clk`` cycles of the synchronizer; commands already accepted complete
   * - APB access to ``STATUS`` during a core reset
     - ``apb_pslverr``, read data 0
   * - TAP ``RUN`` while the core is busy
     - the run waits until the core is idle; ``cmd_ready`` is low from the fourth ``clk`` edge after the ``tck`` edge that sets ``RUN`` (the fifth with synchronizer phase), and a command whose first beat is taken at that edge or before is taken whole and waited for
   * - TAP ``RUN`` cleared during a run, ``trst_n``, or a core reset during a run
     - the run is aborted, with the outcomes given in `During a run`_
   * - window fill and reads of the same reference group
     - reads for interpolation come first, then reads for template matching, then fill writes; the order changes timing only
   * - back-to-back commands
     - executed in order; the fill of the next CU's window k starts once the current CU has finished with window k
   * - prediction backpressure
     - the datapath stops while ``pred_ready`` is low and no prediction beat is lost or repeated; ``cmd_ready``, ``tpl_ready`` and ``axi_rready`` may fall in turn
   * - template before its command, or command before its template
     - either order; the CU waits for both
