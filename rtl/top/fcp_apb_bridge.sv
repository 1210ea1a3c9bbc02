// APB3 slave with a four-phase request and acknowledge into the core clock.
module fcp_apb_bridge (
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_core_pin_n,   // core reset pin, before its synchronizer

  // APB3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core side
  output logic        access_request,  // an access waits for its executor
  output logic        access_live,     // the APB side still asks for it
  output logic [11:0] access_address,  // word address
  output logic        access_write,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic        access_abandon,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    BUS_WAIT_IDLE,
    BUS_IDLE,
    BUS_REQUEST
  } bus_state_t;

  bus_state_t  bus_state;
  logic        request;
  logic [11:0] held_address;
  logic        held_write;
  logic [31:0] held_write_data;
  logic        acknowledge_apb;
  logic        core_running_apb;
  logic        request_core;
  logic        request_fell;
  logic        bus_access;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  // APB SIDE

  // Both synchronizers leave reset showing a busy, running core, so that
  // the first request waits until the real acknowledge level is seen low.
  // The core reset is taken from its pin: two clk_apb edges outlast the two
  // clk_core edges of its own synchronizer, so an access that starts after
  // the release is served.
  fcp_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     (acknowledge),
    .q     (acknowledge_apb)
  );

  fcp_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     (rst_core_pin_n),
    .q     (core_running_apb)
  );

  assign bus_access = apb_psel & apb_penable & ~apb_pready;

  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      bus_state       <= BUS_WAIT_IDLE;
      request         <= 1'b0;
      held_address    <= '0;
      held_write      <= 1'b0;
      held_write_data <= '0;
      apb_prdata      <= '0;
      apb_pready      <= 1'b0;
      apb_pslverr     <= 1'b0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      case (bus_state)
        BUS_WAIT_IDLE: begin
          if (!acknowledge_apb) begin
            bus_state <= BUS_IDLE;
          end
        end
        BUS_IDLE: begin
          if (bus_access) begin
            if (!core_running_apb) begin
              apb_prdata  <= '0;
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
            end else begin
              request         <= 1'b1;
              held_address    <= apb_paddr[13:2];
              held_write      <= apb_pwrite;
              held_write_data <= apb_pwdata;
              bus_state       <= BUS_REQUEST;
            end
          end
        end
        default: begin
          if (!core_running_apb) begin
            request     <= 1'b0;
            apb_prdata  <= '0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            bus_state   <= BUS_WAIT_IDLE;
          end else if (acknowledge_apb) begin
            request     <= 1'b0;
            apb_prdata  <= response_data;
            apb_pready  <= 1'b1;
            apb_pslverr <= response_error;
            bus_state   <= BUS_WAIT_IDLE;
          end
        end
      endcase
    end
  end

  // CORE SIDE

  fcp_sync2 u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_core)
  );

  // Once the request has fallen under an access, a new request from a
  // reset APB side must not revive it.
  assign access_live = request_core & ~request_fell;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_request    <= 1'b0;
      request_fell      <= 1'b0;
      access_address    <= '0;
      access_write      <= 1'b0;
      access_write_data <= '0;
      acknowledge       <= 1'b0;
      response_data     <= '0;
      response_error    <= 1'b0;
    end else begin
      if (!access_request && !acknowledge && request_core) begin
        access_request    <= 1'b1;
        access_address    <= held_address;
        access_write      <= held_write;
        access_write_data <= held_write_data;
      end
      if (access_done || access_abandon) begin
        access_request <= 1'b0;
        request_fell   <= 1'b0;
      end else if (access_request && !request_core) begin
        request_fell <= 1'b1;
      end
      if (access_done) begin
        acknowledge    <= 1'b1;
        response_data  <= access_read_data;
        response_error <= access_error;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
