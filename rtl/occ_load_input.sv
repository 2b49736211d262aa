// Load input stage: two beat buffers in front of the word router.
// A beat is loaded straight from the pins into the free buffer and is routed from the older one, so a beat
// whose words must wait does not stall the stream for a cycle before load_ready can fall. load_ready is
// lowered only when the routed beat waits while the other buffer may already hold the next beat.
module occ_load_input
  import occ_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               flush,

  input  logic                               load_valid,
  output logic                               load_ready,
  input  logic [BEAT_WORDS*32-1:0]           load_data,
  input  logic [BEAT_WORDS*TAG_BITS-1:0]     load_tag,

  output logic                               beat_valid,
  output logic [BEAT_WORDS*32-1:0]           beat_data,
  output logic [BEAT_WORDS*TAG_BITS-1:0]     beat_tag,
  output logic [BEAT_WORDS-1:0]              beat_written,
  input  logic [BEAT_WORDS-1:0]              word_granted,
  input  logic                               beat_done
);

  logic [BEAT_WORDS*32-1:0]       buffer_data [2];
  logic [BEAT_WORDS*TAG_BITS-1:0] buffer_tag [2];
  logic [1:0]                     buffer_valid;
  logic [BEAT_WORDS-1:0]          buffer_written [2];
  logic                           route_index;
  logic                           load_index;
  logic                           ready_next;

  // Buffer order
  assign load_index = buffer_valid[route_index] ? !route_index : route_index;

  assign ready_next = !(buffer_valid[route_index] && !beat_done && (buffer_valid[!route_index] || load_ready));

  // Beat data, no reset
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (load_ready && load_index == b[0]) begin
        buffer_data[b] <= load_data;
        buffer_tag[b] <= load_tag;
      end
    end
  end

  // Buffer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 2'b00;
      buffer_written[0] <= '0;
      buffer_written[1] <= '0;
      route_index <= 1'b0;
      load_ready <= 1'b0;
    end else if (flush) begin
      buffer_valid <= 2'b00;
      route_index <= 1'b0;
      load_ready <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (load_ready && load_index == b[0]) begin
          buffer_valid[b] <= load_valid;
          buffer_written[b] <= '0;
        end else if (route_index == b[0]) begin
          if (beat_done) begin
            buffer_valid[b] <= 1'b0;
          end
          buffer_written[b] <= buffer_written[b] | word_granted;
        end
      end
      if (buffer_valid[route_index] && beat_done) begin
        route_index <= !route_index;
      end
      load_ready <= ready_next;
    end
  end

  // Routed beat
  assign beat_valid = buffer_valid[route_index];
  assign beat_data = buffer_data[route_index];
  assign beat_tag = buffer_tag[route_index];
  assign beat_written = buffer_written[route_index];

endmodule
