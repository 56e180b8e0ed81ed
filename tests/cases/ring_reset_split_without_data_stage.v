// Ring copy of the core reset taken straight from its synchronizer.
module ring_reset_split_without_data_stage;
  defparam wfm_ring_reset_split_tb.dut.u_clock_reset.u_core_reset_ring_sync.DATA_STAGE = 1'b0;
endmodule
