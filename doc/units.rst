Units and boundaries
====================

The gate RTL under ``rtl/`` has no FPGA primitive. Its top is ``pg_gate``,
which takes the clocks, the per-domain resets, the deserialized head samples
and the history ports as ports. The FPGA layer under ``fpga/`` wraps it in
``pg_top`` with the PLLs, the I/O cells, the SRAM wrapper and the pins.

Every module is named ``pg_<unit>``. Resets are active low
(``<domain>_rst_n``), asserted asynchronously and released synchronously by
``pg_reset_sync``. Valid/ready handshakes transfer on a cycle where both are
high.

Folders
-------

.. list-table::
   :header-rows: 1

   * - Folder
     - Content
   * - ``rtl/common``
     - ``pg_pkg``, CDC cells, memory macros, clock gate and divider cells
   * - ``rtl/head``
     - ``pg_head_rx``
   * - ``rtl/bridge``
     - ``pg_bridge``: word FIFOs, watchdog, distributor, seed tables, commit
   * - ``rtl/lane``
     - ``pg_lane``, its stages and its interferer counts
   * - ``rtl/packer``
     - ``pg_packer``, ``pg_udp_tx``, ``pg_mac_tx``
   * - ``rtl/regs``
     - ``pg_regs``
   * - ``rtl/rx``
     - ``pg_rx`` with ``pg_mac_rx`` and ``pg_rx_filter``, ``pg_cmd_ring``,
       ``pg_cmd_decoder``, ``pg_reg_arbiter``, ``pg_mdio``
   * - ``rtl/trace``
     - ``pg_trace``: event slots, filters, trigger, buffer, SRAM event FIFO
       (ports on the trace capture page)
   * - ``rtl``
     - ``pg_gate``
   * - ``fpga/cells``
     - FPGA versions of the memory macros and the clock gate and divider cells
   * - ``fpga/sram``
     - ``pg_sram_wrapper``: round-robin arbiter in the core domain, one request
       queue and one read-data queue, ordering, clear, NoBL controller
   * - ``fpga/io``
     - head, SRAM and RGMII I/O cells
   * - ``fpga/clk``
     - ``pg_clocks``: PLLs, edge clocks, reset sequencing
   * - ``fpga``
     - ``pg_top`` and ``pg_top.lpf``
   * - ``model``
     - bit-exact C++ model, its unit tests, Murphi models
   * - ``tools``
     - scene generator and rates command
   * - ``tb``
     - top-level Verilator testbench and its models
   * - ``tests/cases``
     - scenes that the tests use

Common cells
------------

The same module names exist in ``rtl/common`` (ASIC form, behavioral) and,
where the FPGA needs another form, in ``fpga/cells``. A build takes exactly
one of the two.

.. list-table::
   :header-rows: 1

   * - Module
     - Parameters
     - Ports
   * - ``pg_sync``
     - ``WIDTH``
     - ``clk``, ``rst_n``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``. Two flops, for
       quasi-static or toggle signals only.
   * - ``pg_sync_agreed``
     - ``WIDTH``
     - ``clk``, ``rst_n``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``. A ``pg_sync``
       and a register that takes its output only when two successive
       samples agree, for multi-bit fields that can change at any time.
   * - ``pg_reset_sync``
     -
     - ``clk``, ``arst_n``, ``rst_n``. Asynchronous assertion, release after
       two clock edges.
   * - ``pg_reset_buffer``
     -
     - ``clk``, ``arst_n``, ``rst_n``. One flop that gives a unit its own
       copy of a domain reset already released on ``clk``. Asynchronous
       assertion, release one edge after the input.
   * - ``pg_async_fifo``
     - ``WIDTH``, ``DEPTH_LOG2``, ``REGISTERED_READ``, ``READ_GROUP_WIDTH``
     - ``wr_clk``, ``wr_rst_n``, ``wr_valid``, ``wr_ready``, ``wr_data``,
       ``rd_clk``, ``rd_rst_n``, ``rd_valid``, ``rd_ready``, ``rd_data``,
       ``wr_count[DEPTH_LOG2:0]``. Gray-coded pointers. A reset on either
       side clears both sides through a handshake, and ``wr_ready`` and
       ``rd_valid`` stay low until both sides have left reset. The
       registered read (Clock crossings, Gray-pointer FIFO) adds a
       bubble after each read.
   * - ``pg_counter_answer``
     - ``LAST``
     - ``clk``, ``rst_n``, ``counter_request[1:0]``, ``counter_select[2:0]``,
       ``fold_slot[2:0]``, ``fold_sum[31:0]``, ``counter_answer[1:0]``,
       ``counter_value[31:0]``, ``counter_served[2:0]``. The far side of a
       counter read in a head receiver (``LAST`` 5) and in ``pg_rx``
       (``LAST`` 6). It synchronizes the request tag and the select, takes
       a new tag with the select (``LAST`` for a select above it), and
       answers with the sum of the fold that writes that slot next. A reset
       sets the answer tag to 0 and the counter number to 7 and keeps the
       value.
   * - ``pg_ram_1r1w``
     - ``WIDTH``, ``DEPTH``
     - ``clk``, ``wr_en``, ``wr_addr``, ``wr_data``, ``rd_en``, ``rd_addr``,
       ``rd_data`` (registered, one cycle after ``rd_en``). Read during a
       write to the same address returns the old data.
   * - ``pg_clock_gate``
     -
     - ``clk``, ``enable``, ``test_enable``, ``gclk``, ``gclk_en``. Both
       forms drive ``gclk_en`` with ``enable`` or ``test_enable``. The FPGA
       form passes ``clk`` to ``gclk``, and the gated module takes
       ``gclk_en`` as its ``clk_en``.
   * - ``pg_clock_divider``
     - ``DIVIDE``
     - ``clk``, ``rst_n``, ``phase``. One-cycle phase pulse every ``DIVIDE``
       cycles. A module on the divided clock takes ``clk`` and ``phase``.

Gate ports
----------

.. list-table:: ``pg_gate``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
     - Content
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core
     - 50 MHz
   * - ``tx_clk``, ``tx_rst_n``
     - in
     - 1
     - tx
     - 125 MHz
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 1
     - rx
     - 125 MHz
   * - ``sram_clk``, ``sram_rst_n``
     - in
     - 1
     - sram
     - 133.33 MHz, for the write side of trace capture's SRAM event FIFO
   * - ``head_clk[h]``, ``head_rst_n[h]``
     - in
     - 4
     - head h
     - 75 MHz logic clock of head h
   * - ``head_data0[h]``, ``head_data1[h]``, ``head_frame[h]``
     - in
     - 4 x 4
     - head h
     - four samples per logic cycle, bit 0 earliest
   * - ``hist_req_valid[L]``, ``hist_req_ready[L]``, ``hist_req[L]``
     - out, in, out
     - 8, 8, 8 x 163
     - core
     - history request of lane L
   * - ``hist_rdata_valid[L]``, ``hist_rdata[L]``
     - in
     - 8, 8 x 144
     - core
     - read data, in request order, always accepted
   * - ``hist_port_ready[L]``
     - in
     - 8
     - core
     - history port usable (both sides out of reset, clear done)
   * - ``sram_trace_valid``, ``sram_trace_event``
     - in
     - 1, 23
     - sram
     - SRAM wrapper event for trace capture (``sram_event_t``)
   * - ``gmii_txd``, ``gmii_tx_en``, ``gmii_tx_er``
     - out
     - 8, 1, 1
     - tx
     - SDR transmit byte stream, DDR-split in ``fpga/io``
   * - ``gmii_rxd``, ``gmii_rx_dv``, ``gmii_rx_er``
     - in
     - 8, 1, 1
     - rx
     - SDR receive byte stream
   * - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - core
     - debug register port, request (testbench only, tied idle in the
       FPGA image)
   * - ``reg_ready``, ``reg_rvalid``, ``reg_rdata``
     - out
     - 1, 1, 32
     - core
     - debug register port, answer
   * - ``obs_token_valid``, ``obs_token``
     - out
     - 1, 136
     - core
     - every token the distributor hands to a lane and every SHOT that it
       broadcasts, bit 128 set on a SHOT that its lane refused, for trace
       capture and the testbench
   * - ``mdc``, ``mdio_out``, ``mdio_oe``
     - out
     - 1, 1, 1
     - core
     - MDIO master, to the pin and its ``BB`` in ``pg_top``
   * - ``mdio_in``
     - in
     - 1
     - asynchronous
     - MDIO pin, synchronized in ``pg_mdio``
   * - ``domain_reset_req``
     - out
     - 8
     - core
     - one-cycle reset request per domain, from DOMAIN_RESET
   * - ``status_led``
     - out
     - 4
     - core
     - head live mask

Lane ports
----------

.. list-table:: ``pg_lane`` (core domain, parameter ``LANE``)
   :header-rows: 1

   * - Port
     - Dir
     - Content
   * - ``tok_valid``, ``tok``
     - in
     - token from the distributor, no back-pressure
   * - ``tok_free[8:0]``
     - out
     - free entries of the input queue, registered, never above the truth.
       The distributor sends a SHOT only with at least 6 free (the shot, four
       RETURN tokens and one for a ROTATION or LOST token), and a ROTATION or
       LOST token with at least 1 free
   * - ``sched_valid``, ``sched``, ``sched_flush``
     - in
     - schedule broadcast (``sched_entry_t``). ``sched_flush`` empties the
       store before this entry is written (store age rule)
   * - ``watermark[31:0]``
     - in
     - every SHOT with a stamp up to this value is in the store
   * - ``bin_count[10:0]``
     - in
     - bins per rotation (the BINS register). The port is not called
       ``bins`` because that is a SystemVerilog keyword
   * - ``hist_*``
     - 
     - history port as on ``pg_gate``
   * - ``point_valid``, ``point_ready``, ``point``
     - out, in, out
     - accepted points (``point_t``) and count records, in token order
   * - ``point_record``
     - out
     - ``point`` holds a count record (gate lane page), valid with
       ``point_valid``
   * - ``halo_tx_valid``, ``halo_tx_rotation[23:0]``, ``halo_tx_bin[10:0]``, ``halo_tx_pixel[143:0]``
     - out
     - pixel written for the edge channel (15 for an even lane, 16 for an odd lane)
   * - ``halo_rx_*``
     - in
     - the same from the other lane of the head
   * - ``progress_tx_epoch[7:0]``, ``progress_tx_rotation[23:0]``, ``progress_tx_bin[10:0]``, ``progress_tx_channel[4:0]``, ``progress_tx_valid``
     - out
     - position of the last shot the back stage completed
   * - ``progress_rx_*``
     - in
     - the same from the other lane
   * - ``counter_address[3:0]``
     - in
     - lane counter to read, in register order
   * - ``counter_data[31:0]``
     - out
     - that counter's value, one cycle later
   * - ``trace_valid``, ``trace_verdict[55:0]``
     - out
     - one verdict for trace capture, registered (trace capture page)

Bridge ports
------------

``pg_bridge`` holds the four word FIFOs (head to core), the clock-alive and
error-window synchronizers, the watchdog, the stamp counter, the seed tables
(pending and in force), the parameter sets, the commit logic, the
distributor and the watermark. On the head side it takes, per head,
``head_clk``, ``head_rst_n``, ``word_valid``, ``word``, ``word_rejoin``,
``word_repaired``, ``alive_toggle`` and ``error_window_over``, and it returns
``loss_state`` (a two-bit Gray count of ``head_lost`` changes) and
``bridge_ready`` (low from a core reset until the seed tables are clear),
both synchronized in the head domain by the receiver. On
the lane side it drives ``tok_valid[L]``, ``tok[L]``, ``sched_valid``,
``sched``, ``sched_flush``, ``watermark`` and reads ``tok_free[L]``.
The bridge also drives ``obs_token_valid`` and ``obs_token``, and exports
the head counters and the lane queue-full drop counters.

Receive path ports
------------------

The ports of ``pg_rx``, ``pg_cmd_ring``, ``pg_cmd_decoder``,
``pg_reg_arbiter`` and ``pg_mdio`` are given in tables on the receive path
page. ``pg_gate`` places all five. The debug register port reaches the
register block through ``pg_reg_arbiter``, and the MDIO master is wired to
the ``mdc`` and ``mdio_*`` ports.

Trace capture ports
-------------------

``pg_gate`` places ``pg_trace`` with its own ``pg_reset_buffer`` copies of
the core and SRAM resets. The core copy releases in the same cycle as the
bridge's, so the unit's stamp equals the distributor's. The unit takes the
eight lane verdict ports, ``obs_token``, ``head_lost``, the synchronized head
counters, ``domain_reset_req``, the packer counters and the SRAM wrapper
event, and answers the register block's trace port. Its ports are given on
the trace capture page.

SRAM wrapper ports
------------------

``pg_sram_wrapper`` takes the eight history ports in the core domain and
drives the SRAM pins in the SRAM domain through ``fpga/io``: ``sram_a[19:0]``,
``sram_dq_o[35:0]``, ``sram_dq_oe``, ``sram_dq_i[35:0]``, ``sram_ce_n``,
``sram_we_n``. Every SRAM-side output and input is registered in an I/O cell.
The forwarded clock leaves through an ODDR with constant data from a PLL
output whose phase the SRAM timing budget sets. Its trace event port
(``trace_valid``, ``trace_event``) goes to ``pg_gate`` in the SRAM domain.
