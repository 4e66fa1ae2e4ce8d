// TDC side of the event port
`timescale 1ns / 1ps

module event_driver
  import rtr_model_pkg::*;
(
  input  logic        evt_clk,
  output logic        evt_valid,
  output logic [15:0] evt_data
);

  realtime launch_delay = 1.0;

  // Rising edges of evt_clk seen so far. The word queued for tick n is on
  // the pins at the n-th edge.
  longint tick = 0;

  logic [15:0] queued [longint];
  longint offered = 0;
  longint last_launch = 0;
  longint photons = 0;
  longint markers = 0;
  longint errors = 0;
  int late = 0;

  initial begin
    evt_valid = 1'b0;
    evt_data = '0;
    forever begin
      @(posedge evt_clk);
      tick++;
      #(launch_delay);
      if (queued.exists(tick + 1)) begin
        evt_valid = 1'b1;
        evt_data = queued[tick + 1];
        queued.delete(tick + 1);
        offered++;
        last_launch = tick + 1;
        case (event_kind(evt_data))
          EVENT_PHOTON: photons++;
          EVENT_MARKER: markers++;
          default: errors++;
        endcase
      end else begin
        evt_valid = 1'b0;
        evt_data = '0;
      end
    end
  end

  // Words for ticks already launched are dropped, so a caller must stay
  // at least two ticks ahead.
  function automatic void offer(longint at_tick, logic [15:0] word);
    if (at_tick <= tick + 1) begin
      $display("ERROR event for tick %0d queued too late (now %0d)", at_tick, tick);
      late++;
    end else begin
      queued[at_tick] = word;
    end
  endfunction

  function automatic void drop_from(longint at_tick);
    longint doomed[$];
    foreach (queued[t])
      if (t >= at_tick)
        doomed.push_back(t);
    foreach (doomed[i])
      queued.delete(doomed[i]);
  endfunction

  function automatic int pending();
    return queued.num();
  endfunction

endmodule
