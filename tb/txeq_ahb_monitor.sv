module txeq_ahb_monitor (
  input  logic hclk,
  input  logic hresetn,
  input  logic hreadyout,
  input  logic hresp,
  input  logic set_aside,
  output int   violations,
  output int   error_responses,
  output int   set_aside_count
);

  timeunit 1ns;
  timeprecision 1ps;

  logic previous_first_error;
  logic reset_seen;
  int   cycles_in_reset;

  // a miss while set_aside is high is counted apart, for the bench to judge
  function automatic void miss(string text);
    if (set_aside) begin
      set_aside_count++;
      if (set_aside_count <= 5)
        $display("held for the test-mode verdict: %s", text);
    end else begin
      violations++;
      $display("BENCH FAIL %s", text);
    end
  endfunction

  initial begin
    set_aside_count = 0;
    violations = 0;
    error_responses = 0;
    previous_first_error = 1'b0;
    reset_seen = 1'b0;
    cycles_in_reset = 0;
  end

  // sampled at every rising edge, as the master sees them
  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      reset_seen = 1'b1;
      cycles_in_reset++;
      if (cycles_in_reset > 1 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        miss($sformatf("ahb: hreadyout %b hresp %b while hresetn is low at %0t", hreadyout, hresp, $time));
      end
      previous_first_error = 1'b0;
    end else if (reset_seen) begin
      if ($isunknown({hreadyout, hresp})) begin
        miss($sformatf("ahb: unknown hreadyout %b or hresp %b at %0t", hreadyout, hresp, $time));
      end
      cycles_in_reset = 0;

      // two-cycle error response
      if (previous_first_error) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b1) begin
          miss($sformatf("ahb: error response not completed (hreadyout %b hresp %b) at %0t", hreadyout, hresp, $time));
        end
        error_responses++;
      end else if (hreadyout === 1'b1 && hresp === 1'b1) begin
        miss($sformatf("ahb: one-cycle error response at %0t", $time));
      end
      previous_first_error = (hreadyout === 1'b0 && hresp === 1'b1);
    end
  end

endmodule
