`timescale 1ns/1ps

module monoceros_activity;

  monoceros_tb tb ();

  string activity_file = "activity.saif";
  int open_frame = 0;
  int close_frame = 0;
  int quiet_cycles = 0;
  int window_cycles = 0;
  int quiet = 0;
  int window_file;
  realtime open_time;
  realtime close_time;
  longint open_cycle;

  task automatic open_window();
    open_time = $realtime;
    open_cycle = tb.cycle;
    $dumpfile(activity_file);
    $dumpvars(0, tb.dut);
  endtask

  // the simulator counts DURATION and T0 from time zero, so the window goes to a file of its
  // own for the reader to subtract
  task automatic close_window();
    close_time = $realtime;
    window_file = $fopen({activity_file, ".window"}, "w");
    $fwrite(window_file, "open_ps %0d\nclose_ps %0d\ncycles %0d\n",
            longint'(open_time * 1000.0), longint'(close_time * 1000.0), tb.cycle - open_cycle);
    $fclose(window_file);
    $display("ACTIVITY window %0.3f ns to %0.3f ns, %0d core cycles, %0d frames, %0d results",
             open_time, close_time, tb.cycle - open_cycle, tb.frames_started, tb.results_out);
    if (tb.errors != 0) begin
      $fatal(1, "%0d testbench errors before the window closed", tb.errors);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("activity=%s", activity_file));
    void'($value$plusargs("open_frame=%d", open_frame));
    void'($value$plusargs("close_frame=%d", close_frame));
    void'($value$plusargs("quiet_cycles=%d", quiet_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));

    // loaded runs: from the first beat of one frame to that of a later one, or for a number of cycles
    if (open_frame > 0) begin
      wait (tb.frames_started == open_frame);
      open_window();
      if (close_frame > 0) begin
        wait (tb.frames_started == close_frame);
      end else begin
        repeat (window_cycles) @(posedge tb.clk);
      end
      close_window();
    end

    // idle run: once the AHB port has been quiet for a while after both resets
    if (quiet_cycles > 0) begin
      wait (tb.rst_n && tb.hresetn);
      while (quiet < quiet_cycles) begin
        @(posedge tb.clk);
        quiet = tb.hsel ? 0 : quiet + 1;
      end
      open_window();
      repeat (window_cycles) @(posedge tb.clk);
      close_window();
    end
  end

endmodule
