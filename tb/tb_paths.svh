// Design signals that the testbench reads or forces

`ifndef TB_PATHS_SVH
`define TB_PATHS_SVH

// clocks and resets inside pg_top
`define TB_CORE_CLK      dut.core_clk
`define TB_SRAM_CLK      dut.sram_clk
`define TB_TX_CLK        dut.tx_clk
`define TB_CORE_RST_N    dut.core_rst_n
`define TB_SRAM_RST_N    dut.sram_rst_n
`define TB_TX_RST_N      dut.tx_rst_n
`define TB_RX_RST_N      dut.rx_rst_n
`define TB_HEAD_RST_N    dut.head_rst_n
`define TB_PORT_READY    dut.hist_port_ready

// history port between pg_gate and the SRAM wrapper, forced to stall lanes:
// the request valid at the wrapper and the ready at each lane
`define TB_HIST_VALID     dut.hist_req_valid
`define TB_HIST_READY     dut.hist_req_ready
`define TB_LANE_VALID(l)  dut.gate.g_lane[l].lane.hist_req_valid
`define TB_LANE_READY(l)  dut.gate.g_lane[l].lane.hist_req_ready

// lane internals that the protocol tests sample, and the port ready at the
// lane's history port, forced to drop visits of one lane
`define TB_LANE(l)            dut.gate.g_lane[l].lane
`define TB_LANE_BACK(l)       dut.gate.g_lane[l].lane.back
`define TB_LANE_HISTORY(l)    dut.gate.g_lane[l].lane.history
`define TB_LANE_PORT_READY(l) dut.gate.g_lane[l].lane.history.hist_port_ready

// BINS at the register block and each lane's copy of it
`define TB_BINS         dut.gate.bin_count
`define TB_LANE_BINS(l) dut.gate.g_lane[l].lane_bin_count

// the wrapper's own port ready, and the write shadow of its SRAM side
`define TB_WRAPPER_PORT_READY(l) (dut.sram_wrapper.open && dut.sram_wrapper.clear_done_core)
`define TB_ISSUE                 dut.sram_wrapper.issue

// the reset window tests: the SRAM bit of the sequencer's request, the read
// data to the lanes, and the clear state on both sides of the wrapper
`define TB_RESET_REQUEST     dut.domain_reset_req
`define TB_HIST_REQUEST      dut.hist_req
`define TB_HIST_RDATA_VALID  dut.hist_rdata_valid
`define TB_CLEAR_DONE        dut.sram_wrapper.clear_done
`define TB_CLEAR_DONE_CORE   dut.sram_wrapper.clear_done_core

// SRAM data pin i as the FPGA drives it, at its output and tristate registers
`define TB_FPGA_DQ_OUT(i)      dut.sram_io.data[i].out_bit
`define TB_FPGA_DQ_RELEASED(i) dut.sram_io.data[i].release_bit

// the register block's own bus, behind the arbiter of its two masters
`define TB_REGS  dut.gate.regs

// trace capture sources at the ports of pg_trace: the lane verdicts, the
// SRAM wrapper's events in the SRAM domain, the packer counters and the
// reset requests
`define TB_VERDICT_VALID   dut.gate.verdict_valid
`define TB_VERDICT(l)      dut.gate.verdict[l]
`define TB_SRAM_EVENT_VALID dut.sram_trace_valid
`define TB_SRAM_EVENT      dut.sram_trace_event
`define TB_DATAGRAMS_SENT  dut.gate.datagrams_sent
`define TB_POINTS_SENT     dut.gate.points_sent
`define TB_DATAGRAMS_FLUSHED dut.gate.datagrams_flushed
`define TB_RECORDS_SENT    dut.gate.records_sent
`define TB_HEAD_LOST       dut.gate.head_lost

// the command ring's read side, where the decoder takes a slot
`define TB_RING            dut.gate.ring

// the register port of pg_trace, where TRACE_CONTROL writes are accepted
`define TB_TRACE_PORT      dut.gate.trace

// the head counter port of pg_trace, and the word that leaves its SRAM event
// FIFO on the core side
`define TB_TRACE_HEAD_COUNTERS dut.gate.trace.head_counters
`define TB_TRACE_FIFO_VALID    dut.gate.trace.sram_crossing.out_valid
`define TB_TRACE_FIFO_EVENT    dut.gate.trace.sram_crossing.out_event

// the event FIFO's joint reset, forced to hold it alone in reset, and the
// unit's trigger, which fires as the trigger entry is written
`define TB_TRACE_FIFO          dut.gate.trace.sram_crossing.event_fifo
`define TB_TRACE_FIRE          dut.gate.trace.fire

// the write side of each head's word FIFO in the bridge
`define TB_HEAD_FIFO(h)  dut.gate.bridge.head_fifo[h].word_fifo

// the counter answer logic of each head receiver and of the receive path
`define TB_HEAD_ANSWER(h)  dut.gate.g_head[h].head_rx.answer
`define TB_RX_ANSWER       dut.gate.rx.answer

// the output enable of the MDIO pin, low while the FPGA releases it
`define TB_MDIO_MASTER_DRIVES  !dut.mdio_buffer.T

`endif
