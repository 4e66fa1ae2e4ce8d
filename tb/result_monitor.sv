// Result port receiver: assembles packets of 16-bit words
`timescale 1ns / 1ps

module result_monitor
  import rtr_model_pkg::*;
  import owyhee_tb_pkg::*;
(
  input  logic        res_clk,
  input  logic        res_valid,
  input  logic [15:0] res_data,
  input  logic        test_mode,
  input  longint      now_tick
);

  // In test mode the low byte carries scan-out, so a header's word count
  // is taken from its type and only the high byte is judged
  logic [15:0] judged;

  assign judged = test_mode ? 16'hFF00 : 16'hFFFF;

  function automatic int words_after(logic [15:0] header);
    if (!test_mode)
      return int'(header[7:0]);
    case (int'(header[15:12]))
      PACKET_RANGE: return 7;
      PACKET_MARKER: return 10;
      default: return 0;
    endcase
  endfunction

  // Judging starts once reset has acted, since a netlist starts from any state
  bit enabled = 0;

  received_t received[$];
  int errors = 0;

  logic [15:0] building[$];
  int remaining = 0;
  longint started = 0;

  // Words are sampled mid-cycle, well clear of the edge that launches them
  always @(negedge res_clk) begin
    if (!enabled) begin
      building.delete();
      remaining = 0;
    end else if (res_valid === 1'b1) begin
      if (building.size() == 0) begin
        building.push_back(res_data);
        remaining = words_after(res_data);
        started = now_tick;
        if (res_data[15:12] != 4'(PACKET_RANGE) && res_data[15:12] != 4'(PACKET_MARKER)) begin
          $display("ERROR result port: header 0x%04h of no known type at tick %0d", res_data, now_tick);
          errors++;
        end
      end else begin
        building.push_back(res_data);
        remaining--;
      end
      if (remaining == 0) begin
        received_t packet;
        packet.kind = int'(building[0][15:12]);
        packet.words = building;
        packet.tick = started;
        packet.judged = judged;
        received.push_back(packet);
        building.delete();
      end
    end else begin
      if (res_valid !== 1'b0) begin
        $display("ERROR result port: res_valid is %b at tick %0d", res_valid, now_tick);
        errors++;
      end else if ((res_data & judged) !== 16'd0) begin
        $display("ERROR result port: res_data 0x%04h while res_valid is low at tick %0d", res_data, now_tick);
        errors++;
      end
      if (building.size() != 0) begin
        $display("ERROR result port: packet 0x%04h stopped after %0d words at tick %0d", building[0],
                 building.size(), now_tick);
        errors++;
        building.delete();
        remaining = 0;
      end
    end
  end

endmodule
