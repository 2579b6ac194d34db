module fqu_apb_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [7:0] STATUS_ADDRESS = 8'h40;
  localparam logic [7:0] VALID_ADDRESS = 8'h44;
  localparam int TIMEOUT_CYCLES = 100;

  typedef struct packed {
    logic        done;     // the access completed
    logic        error;
    logic [31:0] data;
    int          waits;    // wait states
    logic        flag;     // CORE_RESET as the setup edge sees it
  } apb_result_t;

  // CLOCKS
  // The APB clock starts with an offset that is no multiple of the core period.
  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    forever begin
      #471;
      clk = 1'b1;
      #472;
      clk = 1'b0;
    end
  end

  initial begin
    #1313;
    forever begin
      apb_clk = 1'b1;
      #2500;
      apb_clk = 1'b0;
      #2500;
    end
  end

  // RESETS
  logic rst_n_pin = 1'b0;
  logic apb_rst_n_pin = 1'b0;
  logic core_reset_n;
  logic core_reset_stage;
  logic table_rst_n;
  logic apb_reset_n;

  fqu_reset_sync u_core_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n_pin),
    .reset_n (core_reset_n)
  );

  always_ff @(posedge clk) begin
    core_reset_stage <= core_reset_n;
    table_rst_n <= core_reset_stage;
  end

  fqu_reset_sync u_apb_reset_sync (
    .clk     (apb_clk),
    .rst_n   (apb_rst_n_pin),
    .reset_n (apb_reset_n)
  );

  // DESIGN
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [7:0]  apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        request;
  logic        request_write;
  logic [4:0]  request_index;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic [3:0]  lookup_index = '0;
  logic        lookup_valid;
  logic [29:0] lookup_desc;

  fqu_apb u_apb (
    .clk           (apb_clk),
    .rst_n         (apb_reset_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .request       (request),
    .request_write (request_write),
    .request_index (request_index),
    .request_data  (request_data),
    .acknowledge   (acknowledge),
    .response_data (response_data),
    .core_reset_n  (core_reset_n)
  );

  fqu_desc_table u_table (
    .clk           (clk),
    .rst_n         (table_rst_n),
    .request       (request),
    .request_write (request_write),
    .request_index (request_index),
    .request_data  (request_data),
    .acknowledge   (acknowledge),
    .response_data (response_data),
    .lookup_index  (lookup_index),
    .lookup_valid  (lookup_valid),
    .lookup_desc   (lookup_desc)
  );

  // CHECK COUNTERS
  int passed = 0;
  int failed = 0;

  function automatic void check(input logic condition, input string name);
    if (condition === 1'b1) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t ps", name, $time);
    end
  endfunction

  // MONITORS
  // Monitors count only violations, so a clean run adds nothing to either count.
  logic [37:0] request_fields_seen;
  logic        acknowledge_seen = 1'b0;
  logic [31:0] response_seen;
  int          table_reset_exits = 0;
  int          acknowledge_rises = 0;

  always @(posedge table_rst_n) begin
    table_reset_exits++;
  end

  always @(posedge acknowledge) begin
    acknowledge_rises++;
  end

  always @(negedge apb_clk) begin
    if (!apb_reset_n && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)) begin
      failed++;
      $display("FAIL pready or pslverr high in APB reset at %0t ps", $time);
    end
    if (request && request_fields_seen !== {request_write, request_index, request_data}) begin
      failed++;
      $display("FAIL request fields changed before or while the request is high at %0t ps", $time);
    end
    request_fields_seen <= {request_write, request_index, request_data};
  end

  always @(negedge clk) begin
    if (acknowledge && acknowledge_seen && response_seen !== response_data) begin
      failed++;
      $display("FAIL response data changed while acknowledge is high at %0t ps", $time);
    end
    acknowledge_seen <= acknowledge;
    response_seen <= response_data;
  end

  // REFERENCE TABLE
  logic [31:0] expected [16];
  logic [15:0] expected_valid = '0;

  function automatic logic [31:0] descriptor(input int width, input int height, input int mip_count);
    return {mip_count[3:0], height[13:0], width[13:0]};
  endfunction

  function automatic logic [29:0] lookup_form(input logic [31:0] word);
    return {word[31:28], word[26:14] - 13'd1, word[12:0] - 13'd1};
  endfunction

  function automatic logic [31:0] expected_word(input int index);
    return expected_valid[index] ? expected[index] : 32'd0;
  endfunction

  task automatic clear_expected();
    expected_valid = '0;
    for (int i = 0; i < 16; i++) begin
      expected[i] = '0;
    end
  endtask

  // APB MASTER
  // The master drops an access when the APB logic enters reset, as a master
  // on the same reset would.
  task automatic apb_access_now(input logic write, input logic [7:0] address, input logic [31:0] data,
                                output apb_result_t result);
    result.done = 1'b0;
    result.error = 1'b0;
    result.data = '0;
    result.waits = 0;
    result.flag = u_apb.core_in_reset;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (!apb_pready && apb_reset_n && result.waits < TIMEOUT_CYCLES) begin
      @(negedge apb_clk);
      result.waits++;
    end
    if (apb_pready) begin
      result.done = 1'b1;
      result.error = apb_pslverr;
      result.data = apb_prdata;
      @(negedge apb_clk);
    end else if (apb_reset_n) begin
      failed++;
      $display("FAIL APB access to %h timed out at %0t ps", address, $time);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output apb_result_t result);
    @(negedge apb_clk);
    apb_access_now(write, address, data, result);
  endtask

  task automatic write_ok(input int index, input logic [31:0] word, input string name);
    apb_result_t result;
    apb_access(1'b1, 8'(index * 4), word, result);
    check(result.done && !result.error && result.waits > 0, name);
    expected[index] = word;
    expected_valid[index] = 1'b1;
  endtask

  task automatic write_illegal(input int index, input logic [31:0] word, input string name);
    apb_result_t result;
    apb_access(1'b1, 8'(index * 4), word, result);
    check(result.done && result.error && result.waits == 0, name);
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] word, input logic error,
                             input string name);
    apb_result_t result;
    apb_access(1'b0, address, '0, result);
    check(result.done && result.error == error && result.data == word, name);
  endtask

  task automatic wait_core_running();
    apb_result_t result;
    int polls;
    polls = 0;
    result.data = 32'd1;
    while (result.data[0] && polls < 50) begin
      apb_access(1'b0, STATUS_ADDRESS, '0, result);
      polls++;
    end
    check(!result.data[0], "CORE_RESET falls after the core reset");
  endtask

  // Compare every entry
  task automatic check_table(input string name);
    apb_result_t result;
    logic        all_match;
    all_match = 1'b1;
    for (int i = 0; i < 16; i++) begin
      apb_access(1'b0, 8'(i * 4), '0, result);
      if (!result.done || result.error || result.data !== expected_word(i)) begin
        all_match = 1'b0;
        $display("  entry %0d read %h, expected %h", i, result.data, expected_word(i));
      end
    end
    apb_access(1'b0, VALID_ADDRESS, '0, result);
    if (!result.done || result.error || result.data !== {16'd0, expected_valid}) begin
      all_match = 1'b0;
      $display("  DESC_VALID read %h, expected %h", result.data, expected_valid);
    end
    check(all_match, {name, ", APB readback"});
    all_match = 1'b1;
    for (int i = 0; i < 16; i++) begin
      lookup_index = 4'(i);
      #100;
      if (lookup_valid !== expected_valid[i]) begin
        all_match = 1'b0;
      end
      if (expected_valid[i] && lookup_desc !== lookup_form(expected[i])) begin
        all_match = 1'b0;
      end
      if (!expected_valid[i] && lookup_desc !== 30'd0) begin
        all_match = 1'b0;
      end
    end
    check(all_match, {name, ", lookup port"});
  endtask

  task automatic fill_table(input int seed);
    for (int i = 0; i < 16; i++) begin
      write_ok(i, descriptor(1 + ((i * 517 + seed * 37) % 8192), 1 + ((i * 131 + seed * 11) % 8192), 1), "fill");
    end
  endtask

  // TESTS
  logic [31:0] legal [16];
  logic [31:0] illegal [12];
  apb_result_t result;
  int          abandoned;
  int          refused_after;
  int          cut;
  int          first_cycle;
  int          exits;
  int          acknowledges;
  logic        request_at_exit;

  initial begin
    legal[0] = descriptor(1, 1, 1);
    legal[1] = descriptor(8192, 8192, 14);
    legal[2] = descriptor(8192, 1, 14);
    legal[3] = descriptor(1, 8192, 14);
    legal[4] = descriptor(3, 2, 2);
    legal[5] = descriptor(4096, 1, 13);
    legal[6] = descriptor(300, 700, 10);
    legal[7] = descriptor(1920, 1080, 11);
    legal[8] = descriptor(4, 4, 3);
    legal[9] = descriptor(8191, 8191, 13);
    legal[10] = descriptor(5, 3, 1);
    legal[11] = descriptor(2, 8192, 7);
    legal[12] = descriptor(640, 480, 10);
    legal[13] = descriptor(1, 2, 2);
    legal[14] = descriptor(1023, 1024, 11);
    legal[15] = descriptor(7, 6000, 13);

    illegal[0] = descriptor(0, 16, 1);
    illegal[1] = descriptor(16, 0, 1);
    illegal[2] = descriptor(8193, 16, 1);
    illegal[3] = descriptor(16, 8193, 1);
    illegal[4] = descriptor(16383, 16383, 1);
    illegal[5] = descriptor(16, 16, 0);
    illegal[6] = descriptor(8192, 8192, 15);
    illegal[7] = descriptor(4, 4, 4);
    illegal[8] = descriptor(4096, 4096, 14);
    illegal[9] = descriptor(1, 1, 2);
    illegal[10] = descriptor(1023, 1023, 11);
    illegal[11] = descriptor(0, 0, 0);

    // Power-up
    clear_expected();
    #20000;
    rst_n_pin = 1'b1;
    apb_rst_n_pin = 1'b1;
    wait (apb_reset_n === 1'b1);
    wait_core_running();
    check_table("cleared after power-up");

    // Legal writes
    for (int i = 0; i < 16; i++) begin
      write_ok(i, legal[i], $sformatf("legal descriptor %h", legal[i]));
    end
    check_table("legal descriptors");
    write_ok(6, legal[9], "overwrite");
    check_table("overwritten entry");
    read_expect(8'h1b, legal[9], 1'b0, "address bits 1:0 ignored");

    // Illegal writes
    for (int i = 0; i < 12; i++) begin
      write_illegal(i, illegal[i], $sformatf("illegal descriptor %h refused at once", illegal[i]));
    end
    check_table("entries kept after illegal writes");

    // Status and read-only registers
    apb_access(1'b0, STATUS_ADDRESS, '0, result);
    check(result.done && !result.error && result.data == 32'd0 && result.waits == 0, "STATUS read without wait");
    apb_access(1'b0, 8'h43, '0, result);
    check(result.done && !result.error && result.data == 32'd0 && result.waits == 0, "STATUS read at 0x43");
    apb_access(1'b1, STATUS_ADDRESS, 32'hffff_ffff, result);
    check(result.done && result.error && result.waits == 0, "STATUS write refused");
    apb_access(1'b1, VALID_ADDRESS, 32'h0, result);
    check(result.done && result.error && result.waits == 0, "DESC_VALID write refused");
    apb_access(1'b0, VALID_ADDRESS, '0, result);
    check(result.done && !result.error && result.data == 32'h0000_ffff && result.waits > 0,
          "DESC_VALID read through the core");
    $display("  descriptor access wait states: %0d", result.waits);

    // Reserved addresses
    for (int a = 'h48; a < 256; a += 4) begin
      apb_access(1'b0, 8'(a), '0, result);
      check(result.done && result.error && result.data == 32'd0 && result.waits == 0,
            $sformatf("reserved read %h", a));
      apb_access(1'b1, 8'(a), legal[1], result);
      check(result.done && result.error && result.waits == 0, $sformatf("reserved write %h", a));
    end
    check_table("entries kept after reserved accesses");

    // Core reset held long
    rst_n_pin = 1'b0;
    wait (table_rst_n === 1'b0);
    repeat (4) @(negedge apb_clk);
    read_expect(STATUS_ADDRESS, 32'd1, 1'b0, "CORE_RESET reads 1 in core reset");
    apb_access(1'b1, 8'h08, legal[4], result);
    check(result.done && result.error && result.waits == 0, "descriptor write refused in core reset");
    apb_access(1'b0, 8'h08, '0, result);
    check(result.done && result.error && result.data == 32'd0 && result.waits == 0,
          "descriptor read refused in core reset");
    apb_access(1'b0, VALID_ADDRESS, '0, result);
    check(result.done && result.error && result.waits == 0, "DESC_VALID read refused in core reset");
    #200000;
    rst_n_pin = 1'b1;
    wait_core_running();
    clear_expected();
    check_table("table cleared by a long core reset");

    // Request still high when the core leaves reset
    // The flag is forced to read 0 through a core reset, as a synchronizer
    // that resolves late would leave it, because the synchronizer delays alone
    // always drop the request before the table leaves reset.
    fill_table(7);
    exits = table_reset_exits;
    force u_apb.core_running = 1'b1;
    rst_n_pin = 1'b0;
    #10000;
    rst_n_pin = 1'b1;
    wait (table_rst_n === 1'b0);
    fork
      begin
        @(negedge apb_clk);
        apb_access_now(1'b1, 8'h0c, legal[3], result);
      end
      begin
        wait (table_reset_exits != exits);
        request_at_exit = request;
        acknowledges = acknowledge_rises;
        @(posedge clk);
        release u_apb.core_running;
      end
    join
    check(request_at_exit, "request high when the table leaves reset");
    check(result.done && result.error && result.waits > 0, "access abandoned after a late flag");
    check(acknowledge_rises == acknowledges, "no acknowledge for a request already high at reset exit");
    clear_expected();
    wait_core_running();
    check_table("no write from a request already high at reset exit");

    // Core reset in the middle of a write
    abandoned = 0;
    refused_after = 0;
    first_cycle = 0;
    for (int offset = 0; offset < 60; offset++) begin
      int index;
      logic first;
      index = offset % 16;
      fill_table(offset);
      check_table("table filled before a core reset");
      exits = table_reset_exits;
      @(negedge apb_clk);
      fork
        begin
          #(offset * 450);
          rst_n_pin = 1'b0;
          #1900;
          rst_n_pin = 1'b1;
        end
      join_none
      apb_access_now(1'b1, 8'(index * 4), legal[index], result);
      if (result.error && result.waits > 0) begin
        abandoned++;
      end
      check(result.done && (!result.error || result.flag || u_apb.core_in_reset),
            "write cut by a core reset completes, with an error only in reset");
      clear_expected();

      // First cycle after the core leaves reset
      // When the core left reset during the cut access, the next access is the
      // earliest one and CORE_RESET may already read 0.
      first = 1'b0;
      if (table_reset_exits == exits) begin
        wait (table_reset_exits != exits);
        @(negedge apb_clk);
        first = 1'b1;
        first_cycle++;
      end
      result.error = 1'b1;
      while (result.error) begin
        apb_access_now(1'b1, 8'(index * 4), legal[(index + 1) % 16], result);
        if (first) begin
          check(result.flag && result.error && result.waits == 0, "access in the first cycle after a core reset refused");
          first = 1'b0;
        end else if (result.flag) begin
          check(result.error && result.waits == 0, "access while CORE_RESET reads 1 refused");
        end else begin
          check(!result.error, "access after CORE_RESET falls served");
        end
        if (result.error) begin
          refused_after++;
        end
      end
      expected[index] = legal[(index + 1) % 16];
      expected_valid[index] = 1'b1;
      check_table("only the write after the core reset in the table");
    end
    $display("  core reset sweep: %0d of 60 writes abandoned while waiting, %0d refused after the reset",
             abandoned, refused_after);
    $display("  core reset sweep: %0d accesses in the first cycle after the core reset", first_cycle);
    check(abandoned > 0, "core reset sweep reaches an abandoned handshake");
    check(first_cycle > 0, "core reset sweep reaches the first cycle after the reset");

    // APB reset in the middle of a write
    cut = 0;
    fill_table(99);
    for (int offset = 0; offset < 45; offset++) begin
      int index;
      logic [31:0] old_word;
      logic [31:0] new_word;
      logic [3:0]  lookup_other;
      logic        write_completed;
      index = (offset * 5) % 16;
      old_word = expected[index];
      new_word = legal[offset % 16];
      lookup_other = 4'(index + 1);
      @(negedge apb_clk);
      fork
        begin
          #(offset * 650);
          apb_rst_n_pin = 1'b0;
          #10500;
          apb_rst_n_pin = 1'b1;
        end
      join_none
      apb_access_now(1'b1, 8'(index * 4), new_word, result);
      write_completed = result.done;
      if (!result.done) begin
        cut++;
      end else begin
        check(!result.error, "write before the APB reset served");
      end

      // Core side keeps running
      lookup_index = lookup_other;
      wait (apb_reset_n === 1'b0);
      #1;
      check(!apb_pready && !apb_pslverr, "no response in APB reset");
      check(lookup_valid && lookup_desc == lookup_form(expected[lookup_other]), "lookup in APB reset");
      check(core_reset_n && table_rst_n, "core not reset by an APB reset");

      // First cycle after the APB logic leaves reset
      wait (apb_reset_n === 1'b1);
      @(negedge apb_clk);
      apb_access_now(1'b0, 8'(index * 4), '0, result);
      if (write_completed) begin
        check(result.done && !result.error && result.data == new_word,
              "read in the first cycle after an APB reset, completed write");
      end else begin
        check(result.done && !result.error && (result.data == old_word || result.data == new_word),
              "read in the first cycle after an APB reset, cut write");
      end
      expected[index] = result.data;
      write_ok(index, legal[(offset + 3) % 16], "write after an APB reset");
      check_table("table after an APB reset");
    end
    $display("  APB reset sweep: %0d of 45 writes cut", cut);
    check(cut > 0, "APB reset sweep cuts an access");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #400000000;
    $display("FAIL simulation time limit");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
