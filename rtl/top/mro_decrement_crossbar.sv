module mro_decrement_crossbar
  import mro_pkg::*;
(
  input  logic [LANES-1:0]                      lane_valid,
  input  logic [LANES-1:0][HANDLE_W-1:0]        lane_handle,
  input  logic [LANES-1:0]                      lane_load,
  input  logic [LANES-1:0][1:0]                 lane_load_bank,

  output logic [BANKS-1:0][2:0]                 bank_loads,

  output logic [BANKS-1:0][2:0]                 bank_transfers,
  output logic [BANKS-1:0][2:0]                 bank_writes,
  output logic [BANKS-1:0][LANES-1:0][HANDLE_W-3:0] bank_handle,
  output logic [BANKS-1:0][LANES-1:0][2:0]      bank_amount
);

  logic [LANES-1:0]                 leader;
  logic [LANES-1:0][2:0]            amount;
  logic [LANES-1:0][LANES-1:0]      same;

  // same-handle merge; the lowest lane of a group carries the sum
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        same[i][j] = lane_valid[j] && lane_handle[i] == lane_handle[j];
      end
    end
    for (int i = 0; i < LANES; i++) begin
      leader[i] = lane_valid[i];
      amount[i] = '0;
      for (int j = 0; j < LANES; j++) begin
        if (j < i && same[i][j]) begin
          leader[i] = 1'b0;
        end
        if (j >= i && same[i][j]) begin
          amount[i] = amount[i] + 3'd1;
        end
      end
    end
  end

  // compaction per bank, in lane order
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_transfers[b] = '0;
      bank_loads[b] = '0;
      bank_writes[b] = '0;
      for (int k = 0; k < LANES; k++) begin
        bank_handle[b][k] = '0;
        bank_amount[b][k] = '0;
      end
      for (int i = 0; i < LANES; i++) begin
        if (lane_load[i] && lane_load_bank[i] == 2'(b)) begin
          bank_loads[b] = bank_loads[b] + 3'd1;
        end
        if (lane_valid[i] && lane_handle[i][1:0] == 2'(b)) begin
          bank_transfers[b] = bank_transfers[b] + 3'd1;
        end
        if (leader[i] && lane_handle[i][1:0] == 2'(b)) begin
          bank_handle[b][bank_writes[b][1:0]] = lane_handle[i][HANDLE_W-1:2];
          bank_amount[b][bank_writes[b][1:0]] = amount[i];
          bank_writes[b] = bank_writes[b] + 3'd1;
        end
      end
    end
  end

endmodule
