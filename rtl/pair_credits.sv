// Output FIFO credits and the settings tags of pairs after issue. A pair
// takes its credit at its first read and returns it when it leaves the pixel
// link. Pairs leave in issue order, so a tag has pairs after issue until the
// link has given back as many pairs as were issued up to that tag's last
// pair. The counts wrap at 32, twice the credits.
module pair_credits (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       first_read,
  input  logic       advance,
  input  logic       pair_tag,
  input  logic       pair_left,
  output logic       credit_ok,
  output logic [1:0] tag_in_flight,
  output logic       busy
);

  localparam logic [4:0] OUTPUT_FIFO_DEPTH = 5'd16;

  logic [4:0]      credits;
  logic [4:0]      issued_count;
  logic [4:0]      left_count;
  logic [1:0][4:0] tag_last;

  // Credits
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      credits <= OUTPUT_FIFO_DEPTH;
    end else if (first_read && !pair_left) begin
      credits <= credits - 5'd1;
    end else if (!first_read && pair_left) begin
      credits <= credits + 5'd1;
    end
  end

  assign credit_ok = credits != 5'd0;
  assign busy = credits != OUTPUT_FIFO_DEPTH;

  // Tags in flight
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issued_count <= '0;
      left_count <= '0;
      tag_last <= '0;
      tag_in_flight <= '0;
    end else begin
      if (advance) begin
        issued_count <= issued_count + 5'd1;
      end
      if (pair_left) begin
        left_count <= left_count + 5'd1;
      end
      for (int tag = 0; tag < 2; tag++) begin
        if (advance && (pair_tag == tag[0])) begin
          tag_last[tag] <= issued_count + 5'd1;
          tag_in_flight[tag] <= 1'b1;
        end else if (pair_left && (left_count + 5'd1 == tag_last[tag])) begin
          tag_in_flight[tag] <= 1'b0;
        end
      end
    end
  end

endmodule
