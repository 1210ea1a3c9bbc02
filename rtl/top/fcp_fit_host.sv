// Host access to the matrix memories of the fit engine.
module fcp_fit_host #(
  parameter int MAC_COLUMNS = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         host_req,
  input  logic                         host_wr,
  input  logic                         host_active,
  input  logic                         host_matrix,
  input  logic [3:0]                   host_row,
  input  logic [3:0]                   host_col,
  input  logic                         engine_read,    // the engine holds the memories in this cycle
  input  logic                         swap_waiting,   // a swap is requested or pending
  input  logic                         active_set,
  input  logic [MAC_COLUMNS-1:0][17:0] matrix_word,    // read data, two cycles after the access
  output logic                         access,         // the host holds the memories in this cycle
  output logic                         access_write,
  output logic                         reading,        // read data leaves the memories in this cycle
  output logic [7:0]                   access_address,
  output logic [MAC_COLUMNS-1:0]       access_slot,    // one-hot
  output logic                         host_ack,
  output logic                         host_err,
  output logic [17:0]                  host_rdata
);

  localparam int WORDS = (256 + MAC_COLUMNS - 1) / MAC_COLUMNS;

  typedef enum logic [1:0] {
    IDLE,
    WAITING,
    READING
  } state_type;

  state_type  state;
  logic [7:0] index;
  logic [6:0] word;
  logic       request_active;
  logic       request_write;
  logic       request;
  logic       refused;

  // REQUEST

  // The acknowledge cycle is skipped because the request is still high in it.
  assign request = host_req && !host_ack && state == IDLE;
  assign refused = request && host_wr && host_active;
  assign index = {host_row, host_col};

  // ACCESS

  // A shadow access waits for a swap so that it lands in the new shadow set.
  assign access = state == WAITING && !engine_read && !(swap_waiting && !request_active);
  assign access_write = request_write;
  assign reading = state == READING;
  assign access_address = {request_active ? active_set : !active_set, word};

  always_comb begin
    host_rdata = '0;
    for (int slot = 0; slot < MAC_COLUMNS; slot++) begin
      host_rdata = host_rdata | (matrix_word[slot] & {18{access_slot[slot]}});
    end
  end

  // STATE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      host_ack <= 1'b0;
      host_err <= 1'b0;
    end else begin
      host_ack <= 1'b0;
      host_err <= 1'b0;
      case (state)
        IDLE: begin
          if (refused) begin
            host_ack <= 1'b1;
            host_err <= 1'b1;
          end else if (request) begin
            state <= WAITING;
          end
        end
        WAITING: begin
          if (access && request_write) begin
            state <= IDLE;
            host_ack <= 1'b1;
          end else if (access) begin
            state <= READING;
          end
        end
        READING: begin
          state <= IDLE;
          host_ack <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request
  logic request_enable;
  logic request_clk;

  assign request_enable = request && !refused;

  fcp_clock_gate u_request_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      access_slot <= '0;
      request_active <= 1'b0;
      request_write <= 1'b0;
    end else begin
      word <= 7'(host_matrix ? WORDS : 0) + 7'(index / 8'(MAC_COLUMNS));
      for (int slot = 0; slot < MAC_COLUMNS; slot++) begin
        access_slot[slot] <= index % 8'(MAC_COLUMNS) == 8'(slot);
      end
      request_active <= host_active;
      request_write <= host_wr;
    end
  end

endmodule
