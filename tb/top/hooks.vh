`ifndef LANE_TB_LINK_READY
`define LANE_TB_LINK_READY dut.resets.link_ready
`endif
`ifndef LANE_TB_FIT_READY
`define LANE_TB_FIT_READY dut.resets.fit_ready
`endif
`ifndef LANE_TB_SYS_RESET_STAGES
`define LANE_TB_SYS_RESET_STAGES dut.resets.sys_reset_cell.stage
`endif
`ifndef LANE_TB_FIT_CLOCK
`define LANE_TB_FIT_CLOCK dut.fit_clk
`endif
`ifndef LANE_TB_RELEASE
`define LANE_TB_RELEASE dut.core.release_pulse
`endif
`ifndef LANE_TB_EVENT_PHASE
`define LANE_TB_EVENT_PHASE dut.core.event_phase
`endif
`ifndef LANE_TB_DIVIDER_PHASE
`define LANE_TB_DIVIDER_PHASE dut.clocks.link_divider.start_phase
`endif
`ifndef LANE_TB_LINK_RESET
`define LANE_TB_LINK_RESET dut.link_rst
`endif
`ifndef LANE_TB_FIT_RESET
`define LANE_TB_FIT_RESET dut.fit_rst
`endif
`ifndef LANE_TB_SYS_RESET
`define LANE_TB_SYS_RESET dut.sys_rst
`endif
`ifndef LANE_TB_FIT_WINDOW
`define LANE_TB_FIT_WINDOW dut.core.FIT_WINDOW
`endif
`ifndef LANE_TB_ALIGNED
`define LANE_TB_ALIGNED dut.core.aligned
`endif
