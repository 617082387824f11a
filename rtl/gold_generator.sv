// C/A code Gold generator (G1, G2) for PRN 1 to 32
module gold_generator (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       load,
  input  logic [5:0] prn,
  input  logic       advance,
  output logic       chip,
  output logic       at_start
);

  // stage n of each register is bit n-1
  logic [9:0] g1;
  logic [9:0] g2;
  logic [5:0] prn_q;
  logic [9:0] g1_next;
  logic [9:0] g2_next;
  logic [5:0] prn_next;
  logic [7:0] stage_pair;
  logic [9:0] g2_select;

  always_comb begin
    g1_next = g1;
    g2_next = g2;
    prn_next = prn_q;
    if (clear) begin
      g1_next = '1;
      g2_next = '1;
      prn_next = '0;
    end else if (load) begin
      g1_next = '1;
      g2_next = '1;
      prn_next = prn;
    end else if (advance) begin
      g1_next = {g1[8:0], g1[2] ^ g1[9]};
      g2_next = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
    end
  end

  // The chip is registered from the next state, which keeps the PRN decode
  // and the G2 sum out of the accumulator path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prn_q <= '0;
      g1 <= '1;
      g2 <= '1;
      chip <= 1'b1;
    end else begin
      prn_q <= prn_next;
      g1 <= g1_next;
      g2 <= g2_next;
      chip <= g1_next[9] ^ (^(g2_next & g2_select));
    end
  end

  // G2 phase selections (stage pairs) from IS-GPS-200, Navstar GPS Space
  // Segment/Navigation User Interfaces, Table 3-Ia. Any other PRN value
  // selects no G2 stage and leaves G1 alone.
  always_comb begin
    case (prn_next)
      6'd1: stage_pair = {4'd2, 4'd6};
      6'd2: stage_pair = {4'd3, 4'd7};
      6'd3: stage_pair = {4'd4, 4'd8};
      6'd4: stage_pair = {4'd5, 4'd9};
      6'd5: stage_pair = {4'd1, 4'd9};
      6'd6: stage_pair = {4'd2, 4'd10};
      6'd7: stage_pair = {4'd1, 4'd8};
      6'd8: stage_pair = {4'd2, 4'd9};
      6'd9: stage_pair = {4'd3, 4'd10};
      6'd10: stage_pair = {4'd2, 4'd3};
      6'd11: stage_pair = {4'd3, 4'd4};
      6'd12: stage_pair = {4'd5, 4'd6};
      6'd13: stage_pair = {4'd6, 4'd7};
      6'd14: stage_pair = {4'd7, 4'd8};
      6'd15: stage_pair = {4'd8, 4'd9};
      6'd16: stage_pair = {4'd9, 4'd10};
      6'd17: stage_pair = {4'd1, 4'd4};
      6'd18: stage_pair = {4'd2, 4'd5};
      6'd19: stage_pair = {4'd3, 4'd6};
      6'd20: stage_pair = {4'd4, 4'd7};
      6'd21: stage_pair = {4'd5, 4'd8};
      6'd22: stage_pair = {4'd6, 4'd9};
      6'd23: stage_pair = {4'd1, 4'd3};
      6'd24: stage_pair = {4'd4, 4'd6};
      6'd25: stage_pair = {4'd5, 4'd7};
      6'd26: stage_pair = {4'd6, 4'd8};
      6'd27: stage_pair = {4'd7, 4'd9};
      6'd28: stage_pair = {4'd8, 4'd10};
      6'd29: stage_pair = {4'd1, 4'd6};
      6'd30: stage_pair = {4'd2, 4'd7};
      6'd31: stage_pair = {4'd3, 4'd8};
      6'd32: stage_pair = {4'd4, 4'd9};
      default: stage_pair = '0;
    endcase
  end

  always_comb begin
    g2_select = '0;
    for (int stage = 1; stage <= 10; stage++) begin
      if (stage_pair[7:4] == 4'(stage) || stage_pair[3:0] == 4'(stage)) begin
        g2_select[stage - 1] = 1'b1;
      end
    end
  end

  assign at_start = &g1;

endmodule
