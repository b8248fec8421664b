// ===========================================================================
// dvc_tb_skew.sv: skew model of the BIST status crossing into tck
// ===========================================================================

`timescale 1ns/1ps

// With +status_skew, each change of the status at the TAP inputs reaches
// done 2 ns and the fail bits 4 ns after busy. Each changed input is forced
// back to its old value for that long. The model names nets inside the
// design, so it is bound only in the simulator's file list.
module dvc_tb_skew;

  localparam realtime DONE_DELAY = 2.0;
  localparam realtime FAIL_DELAY = 4.0;

  logic       done_before;
  logic [7:0] fail_before;

  task automatic delay_done();
    done_before = dvc_tb.dut.u_jtag_tap.bist_done;
    forever begin
      @(dvc_tb.dut.u_jtag_tap.bist_done);
      force dvc_tb.dut.u_jtag_tap.bist_done = done_before;
      #(DONE_DELAY);
      release dvc_tb.dut.u_jtag_tap.bist_done;
      #0.001;
      done_before = dvc_tb.dut.u_jtag_tap.bist_done;
    end
  endtask

  task automatic delay_fail();
    fail_before = dvc_tb.dut.u_jtag_tap.bist_fail;
    forever begin
      @(dvc_tb.dut.u_jtag_tap.bist_fail);
      force dvc_tb.dut.u_jtag_tap.bist_fail = fail_before;
      #(FAIL_DELAY);
      release dvc_tb.dut.u_jtag_tap.bist_fail;
      #0.001;
      fail_before = dvc_tb.dut.u_jtag_tap.bist_fail;
    end
  endtask

  initial begin
    if ($test$plusargs("status_skew")) begin
      dvc_tb.status_skew_model = 1'b1;
      wait (dvc_tb.powered_up);
      fork
        delay_done();
        delay_fail();
      join_none
    end
  end

endmodule

bind dvc_tb dvc_tb_skew u_status_skew ();
