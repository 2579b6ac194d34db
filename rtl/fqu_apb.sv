// APB slave for the descriptor table and the status register.
module fqu_apb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic        request_write,
  output logic [4:0]  request_index,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        core_reset_n
);

  localparam logic [5:0]  STATUS_WORD = 6'd16;
  localparam logic [5:0]  VALID_WORD = 6'd17;
  localparam logic [4:0]  VALID_INDEX = 5'd16;
  localparam logic [13:0] MAX_SIZE = 14'd8192;
  localparam logic [3:0]  MAX_MIP_COUNT = 4'd14;

  typedef enum logic [1:0] {
    IDLE,
    HOLD,         // request fields held, waiting for the acknowledge to fall
    WAIT_ACKNOWLEDGE
  } handshake_state_t;

  handshake_state_t state;
  handshake_state_t state_next;

  logic        acknowledge_synchronized;
  logic        core_running;
  logic        core_in_reset;
  logic        setup;
  logic [5:0]  word_address;
  logic [13:0] width;
  logic [13:0] height;
  logic [3:0]  mip_count;
  logic [13:0] size_bits;
  logic        descriptor_legal;
  logic        status_read;
  logic        table_access;
  logic        load_request;
  logic        request_next;
  logic        complete;
  logic        complete_error;
  logic [31:0] complete_data;
  logic        ready;
  logic        error;

  // SYNCHRONIZERS
  fqu_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_synchronized)
  );

  fqu_sync u_core_reset_sync (
    .clk (clk),
    .d   (core_reset_n),
    .q   (core_running)
  );

  assign core_in_reset = ~core_running;

  // ADDRESS DECODE
  assign setup = apb_psel & ~apb_penable;
  assign word_address = apb_paddr[7:2];
  assign status_read = (word_address == STATUS_WORD) & ~apb_pwrite;

  // DESCRIPTOR LEGALITY
  // A mip count fits the size when the larger dimension has at least that
  // many bits, which is the same test on the OR of both dimensions.
  assign width = apb_pwdata[13:0];
  assign height = apb_pwdata[27:14];
  assign mip_count = apb_pwdata[31:28];
  assign size_bits = width | height;

  assign descriptor_legal = (width != 14'd0)
                          & (width <= MAX_SIZE)
                          & (height != 14'd0)
                          & (height <= MAX_SIZE)
                          & (mip_count != 4'd0)
                          & (mip_count <= MAX_MIP_COUNT)
                          & ((size_bits >> (mip_count - 4'd1)) != 14'd0);

  always_comb begin
    table_access = 1'b0;
    if (word_address < STATUS_WORD) begin
      table_access = ~apb_pwrite | descriptor_legal;
    end else if (word_address == VALID_WORD) begin
      table_access = ~apb_pwrite;
    end
  end

  // HANDSHAKE CONTROL
  // An access is refused at once while the core is in reset. One that is
  // already waiting when the core enters reset is dropped with an error.
  always_comb begin
    state_next = state;
    request_next = request;
    load_request = 1'b0;
    complete = 1'b0;
    complete_error = 1'b0;
    complete_data = '0;
    case (state)
      IDLE: begin
        if (setup) begin
          if (table_access && !core_in_reset) begin
            load_request = 1'b1;
            state_next = HOLD;
          end else begin
            complete = 1'b1;
            complete_error = ~status_read;
            complete_data = {31'd0, status_read & core_in_reset};
          end
        end
      end
      HOLD: begin
        if (core_in_reset) begin
          complete = 1'b1;
          complete_error = 1'b1;
          state_next = IDLE;
        end else if (!acknowledge_synchronized) begin
          request_next = 1'b1;
          state_next = WAIT_ACKNOWLEDGE;
        end
      end
      WAIT_ACKNOWLEDGE: begin
        if (core_in_reset) begin
          complete = 1'b1;
          complete_error = 1'b1;
          request_next = 1'b0;
          state_next = IDLE;
        end else if (acknowledge_synchronized) begin
          complete = 1'b1;
          if (!request_write) begin
            complete_data = response_data;
          end
          request_next = 1'b0;
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
    end else begin
      state <= state_next;
      request <= request_next;
      ready <= complete;
      error <= complete_error;
    end
  end

  // HELD REQUEST AND READ DATA
  // The request fields load only outside reset, so a request that the core
  // may still be taking keeps its fields through an APB reset.
  always_ff @(posedge clk) begin
    if (rst_n && load_request) begin
      request_write <= apb_pwrite;
      request_index <= (word_address == VALID_WORD) ? VALID_INDEX : word_address[4:0];
      request_data <= apb_pwdata;
    end
    if (rst_n && complete) begin
      apb_prdata <= complete_data;
    end
  end

  // RESPONSE
  // Gated with the reset so that no access completes in the cycle the APB
  // logic enters reset.
  assign apb_pready = ready & rst_n;
  assign apb_pslverr = error & rst_n;

endmodule
