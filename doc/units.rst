Units
=====

This chapter gives the ports between the units of ``inter_pred``. The types are in ``rtl/inter_pred_pkg.sv``. Every unit in the ``clk`` domain takes ``clk`` and the internal core reset ``rst_n`` from ``reset_sync``, synchronous and active low. Flops have no asynchronous reset, except in the TAP (see :doc:`specification`). A handshake between units follows the AXI rules: a transfer happens at an edge with valid and ready both high.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Macros inside
   * - ``u_reset_core``, ``u_reset_apb``
     - ``reset_sync``
     - ``clk``, ``pclk``
     -
   * - ``u_command_queue``
     - ``command_queue``
     - ``clk``
     -
   * - ``u_sequencer``
     - ``sequencer``
     - ``clk``
     -
   * - ``u_window_fetch``
     - ``window_fetch``
     - ``clk``
     -
   * - ``u_reference_store``
     - ``reference_store``
     - ``clk``
     - 8 x ``sram_256x64`` (``u_bank_a0`` .. ``u_bank_a3``, ``u_bank_b0`` .. ``u_bank_b3``)
   * - ``u_template_match``
     - ``template_match``
     - ``clk``
     - ``sram_128x64`` (``u_template_ram``)
   * - ``u_interpolator``
     - ``interpolator``
     - ``clk``
     -
   * - ``u_accumulator``
     - ``accumulator``
     - ``clk``
     - 2 x ``sram_64x256`` (``u_bank0``, ``u_bank1``)
   * - ``u_obmc_blender``
     - ``obmc_blender``
     - ``clk``
     - ``sram_128x64`` (``u_boundary_ram``)
   * - ``u_apb_registers``
     - ``apb_registers``
     - ``pclk``
     -
   * - ``u_tap_controller``
     - ``tap_controller``
     - ``tck``
     -
   * - ``u_memory_bist``
     - ``memory_bist``
     - ``clk``
     -
   * - ``u_writeback_pipe``
     - ``writeback_pipe``
     - ``clk``
     -

Each SRAM wrapper holds its macro as ``u_macro``.

SRAM wrappers
-------------

``sram_256x64``, ``sram_64x256`` and ``sram_128x64`` have the same ports, with ``ADDR`` and ``DATA`` bits to suit:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - clock
   * - ``ce``, ``we``, ``addr``, ``wd``
     - in
     - request; registered in the wrapper's input registers at the next edge
   * - ``rd``
     - out
     - the macro's read data, straight from its pins
   * - ``bist``
     - in
     - ``bist_op_t``, the BIST request broadcast to every wrapper
   * - ``bist_fail``
     - out
     - registered: a BIST read of this macro returned a wrong word

A request presented before edge E is held in the input registers from E, the macro performs it at E+1, and ``rd`` is valid between E+1 and E+2, to be registered at E+2. With ``bist.sel`` high the input registers take the BIST request instead of the functional one. The BIST select sits ahead of the input registers, so no gate lies between a register and a macro pin. The wrapper expands the BIST data bit into a word (a checkerboard when ``bist.checkerboard`` is set: bit i of the word at address a is ``data ^ (checkerboard & (a[0] ^ i[0]))``), and compares the word read back with the expected one. A BIST request to an address beyond the macro's depth is not performed and does not compare.

Command queue to sequencer
--------------------------

``command_queue`` holds the command port's input registers, assembles the three beats, and keeps up to two decoded commands. ``cmd_accept`` (from the top: ``CTRL.ENABLE`` synchronized, and no BIST run) must be high for ``cmd_ready`` to rise.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (queue)
     - Function
   * - ``cu_valid``, ``cu_ready``
     - out, in
     - handshake of one decoded command
   * - ``cu``
     - out
     - ``cu_cmd_t``
   * - ``queue_busy``
     - out
     - a command beat or a decoded command is held

Sequencer to window fetch
-------------------------

The sequencer asks for one window at a time. ``window_fetch`` fills from the command what that window holds for that CU (the hypothesis regions if ``k <= hyp_count``, and the window's neighbor area if its OBMC bit is set), and reports the window done. A window with nothing to fill is reported done at once. Requests are served in order.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (fetch)
     - Function
   * - ``fill_req_valid``, ``fill_req_ready``
     - in, out
     - handshake of a fill request
   * - ``fill_req_window``
     - in
     - window k (0 to 3)
   * - ``fill_req_cu``
     - in
     - ``cu_cmd_t`` of the CU the window is for
   * - ``fill_done``
     - out
     - one-cycle pulse: the window in ``fill_done_window`` is filled, its last write accepted by the store
   * - ``fill_done_window``
     - out
     - window k
   * - ``fetch_busy``
     - out
     - a request is in progress or reads are outstanding

Window fetch to reference store
-------------------------------

An AXI beat of eight samples gives two window words, written in one cycle to two different macros.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (store)
     - Function
   * - ``fill_wr_valid``, ``fill_wr_ready``
     - in, out
     - handshake; the store takes a write in a cycle in which neither read port uses the group
   * - ``fill_wr_window``
     - in
     - window k
   * - ``fill_wr_word``
     - in
     - word w (0 to 511) of the window
   * - ``fill_wr_mask``
     - in
     - bit 0 writes ``fill_wr_data[63:0]`` to word w, bit 1 writes ``fill_wr_data[127:64]`` to word w+1
   * - ``fill_wr_data``
     - in
     - two words

Template match
--------------

``template_match`` holds the template port's input registers and the template macro, which keeps two templates. The sequencer takes one template for each CU with ``tm_enable``, and then starts the refinement of each hypothesis from 1 to ``hyp_count``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (match)
     - Function
   * - ``tpl_avail``
     - out
     - at least one whole template is held and not yet taken
   * - ``tpl_take``
     - in
     - one-cycle pulse: load the oldest template into the matching registers and free its slot
   * - ``tm_start``
     - in
     - one-cycle pulse: refine ``tm_hyp`` of ``tm_cu``; allowed when ``tm_idle`` is high
   * - ``tm_hyp``, ``tm_cu``
     - in
     - hypothesis k (1 to 3), ``cu_cmd_t``; held from ``tm_start`` to ``tm_done``
   * - ``tm_idle``
     - out
     - no template load or refinement is in progress
   * - ``tm_done``
     - out
     - one-cycle pulse with the result
   * - ``tm_dx``, ``tm_dy``
     - out
     - signed 3-bit offset chosen, valid with ``tm_done``
   * - ``tm_rd_valid``, ``tm_rd_ready``
     - out, in
     - handshake of a read on the matching port of ``reference_store``
   * - ``tm_rd_window``, ``tm_rd_word``
     - out
     - window and first word of four consecutive words
   * - ``tm_rd_data_valid``, ``tm_rd_data``
     - in
     - the four words (word w in bits 63:0), two edges after the read was accepted

Interpolation read port
-----------------------

Inside ``reference_store``, the interpolation port reads four consecutive words of one window and rotates them so that the segment starts in lane 0, giving ``COLUMNS + 7`` samples two edges after the request. It always wins its group. The matching port takes a group when the interpolation port does not use it, and a fill write takes a group when neither does.

Configuration and status
------------------------

``apb_registers`` gives ``cfg`` (``cfg_t``, ``pclk`` domain, static while ``CTRL.ENABLE`` is 1) and ``ctrl_enable``. ``ctrl_enable`` reaches the core through a ``sync_cell``. The top level copies ``cfg`` into ``cfg_core`` while the synchronized enable is high and the core holds no command, and ``window_fetch`` reads only ``cfg_core``. Commands are accepted once the enable is still seen high two edges after the copy. ``core_busy``, ``busy_or_ready`` (``core_busy`` or the registered ``cmd_ready``) and ``axi_error`` reach ``apb_registers`` through ``sync_cell`` instances inside it, and the raw ``rst_n`` port through another, so that it knows when the core is in reset. ``STATUS.BUSY`` takes ``core_busy`` while ``CTRL.ENABLE`` is 1 and ``busy_or_ready`` while it is 0.

BIST and TAP
------------

``tap_controller`` gives ``bist_run`` and ``bist_mask`` (``tck`` domain). ``memory_bist`` synchronizes ``bist_run``, samples ``bist_mask`` once the synchronized ``bist_run`` has risen, and starts when ``core_idle`` is high. It drives ``bist_op`` to all twelve wrappers and collects their ``bist_fail`` bits into ``bist_result`` (``clk`` domain: done, busy, pass, fail flags and first failing addresses). ``tap_controller`` synchronizes ``done`` and ``busy`` and captures the rest once the synchronized ``done`` is high. It hands its synchronized ``done`` back, and ``memory_bist`` clears the results only once that is seen low in ``clk``, so they have no core reset. ``bist_active`` (a run in progress or requested) closes ``cmd_ready``.

Reset synchronizers
-------------------

``reset_sync`` samples its raw reset through three flops on its clock, without an asynchronous clear. ``rst_n_out`` is the third stage, ``port_open`` is the second and third stages together, and in test mode ``rst_n_out`` is the raw reset and ``port_open`` is 1, so that scan controls both. The top copies the core's ``port_open`` into one register at each edge (``open_west``, ``open_east``, ``open_north``) beside the ports it closes.
