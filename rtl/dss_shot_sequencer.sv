module dss_shot_sequencer
  import dss_pkg::*;
#(
  localparam int ADDRESS_BITS = $clog2(SHOT_WORDS / 2)
) (
  input  logic clk_core,
  input  logic rst_n,

  input  logic shot_strobe,
  output logic shot_ready,
  output logic stat_underrun,

  input  logic [1:0] pair_ready,
  input  logic [1:0] pair_blank,
  output logic shot_start,
  output logic shot_pair,

  output logic [3:0] read_enable,
  output logic [ADDRESS_BITS-1:0] read_address,
  input  logic [3:0][LANE_WIDTH-1:0] read_data,

  output logic slot_valid,
  output logic slot_start,
  output logic [LANE_WIDTH-1:0] slot_data
);

  logic strobe;
  logic queued;
  logic pending;
  logic start;
  logic found;
  logic empty;
  logic next_pair;

  logic active;
  logic last;
  logic blank;
  logic member;
  logic [ADDRESS_BITS-1:0] address_ahead;
  logic [3:0] request;

  logic [3:0] select;
  logic select_valid;
  logic select_first;

  // strobe queue, one deep
  assign pending = strobe || queued;
  assign start = pending && (!active || last);
  assign found = pair_ready[next_pair];
  assign empty = !found || pair_blank[next_pair];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      strobe <= 1'b0;
      queued <= 1'b0;
      next_pair <= 1'b0;
      shot_ready <= 1'b0;
      stat_underrun <= 1'b0;
    end else begin
      strobe <= shot_strobe;
      queued <= (strobe && queued) || (pending && !start);
      if (start) begin
        next_pair <= !next_pair;
      end
      // a lane whose last request has gone out is no longer streaming; only a complete next
      // pair keeps it ready then, since readiness reaches the port three edges later
      shot_ready <= !queued && ((active && !last) || found);
      stat_underrun <= start && !found;
    end
  end

  // an incomplete or skipped shot reads nothing, so its words stream as zero
  always_comb begin
    request = '0;
    if (start) begin
      request[{next_pair, 1'b0}] = !empty;
    end else if (active && !last) begin
      request[{shot_pair, !member}] = !blank;
    end
  end

  // the members of a pair share the address, which moves every second word, so its
  // increment is registered a cycle ahead and stays off the start path
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      active <= 1'b0;
      last <= 1'b0;
      member <= 1'b0;
      read_address <= '0;
      shot_start <= 1'b0;
      shot_pair <= 1'b0;
      blank <= 1'b0;
      read_enable <= '0;
    end else begin
      shot_start <= start;
      last <= active && !member && (&read_address);
      read_enable <= request;
      if (start) begin
        active <= 1'b1;
        member <= 1'b0;
        read_address <= '0;
        shot_pair <= next_pair;
        blank <= empty;
      end else if (active) begin
        active <= !last;
        member <= !member;
        if (member) begin
          read_address <= address_ahead;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    address_ahead <= read_address + 1'b1;
  end

  // pair select and output register
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      select <= '0;
      select_valid <= 1'b0;
      select_first <= 1'b0;
      slot_valid <= 1'b0;
      slot_start <= 1'b0;
    end else begin
      select <= read_enable;
      select_valid <= active;
      select_first <= shot_start;
      slot_valid <= select_valid;
      slot_start <= select_first;
    end
  end

  always_ff @(posedge clk_core) begin
    slot_data <= ({LANE_WIDTH{select[0]}} & read_data[0])
               | ({LANE_WIDTH{select[1]}} & read_data[1])
               | ({LANE_WIDTH{select[2]}} & read_data[2])
               | ({LANE_WIDTH{select[3]}} & read_data[3]);
  end

endmodule
