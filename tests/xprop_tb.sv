`timescale 1ns/1ps

module xprop_tb;

  localparam realtime CLOCK_HALF = 0.4705;
  localparam realtime PCLK_HALF = 5.0;
  localparam realtime PCLK_OFFSET = 1.3;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES = 3;
  localparam int HANDSHAKE_LIMIT = 40;
  localparam int RECORD_LIMIT = 80;
  localparam int APB_LIMIT = 100;
  localparam int MESSAGE_LIMIT = 10;
  parameter logic [31:0] ID_VALUE = 32'h52545501;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ray_valid = 1'b0;
  logic        ray_ready;
  logic [5:0]  ray_slot = '0;
  logic [31:0] ray_org_x = '0;
  logic [31:0] ray_org_y = '0;
  logic [31:0] ray_org_z = '0;
  logic [1:0]  ray_kx = '0;
  logic [1:0]  ray_ky = '0;
  logic [1:0]  ray_kz = '0;
  logic [31:0] ray_sx = '0;
  logic [31:0] ray_sy = '0;
  logic [31:0] ray_sz = '0;
  logic        ray_cull = 1'b0;
  logic [31:0] ray_tmax = '0;
  logic        tri_valid = 1'b0;
  logic        tri_ready;
  logic [7:0]  tri_index = '0;
  logic [31:0] tri_v0_x = '0;
  logic [31:0] tri_v0_y = '0;
  logic [31:0] tri_v0_z = '0;
  logic [31:0] tri_v1_x = '0;
  logic [31:0] tri_v1_y = '0;
  logic [31:0] tri_v1_z = '0;
  logic [31:0] tri_v2_x = '0;
  logic [31:0] tri_v2_y = '0;
  logic [31:0] tri_v2_z = '0;
  logic [31:0] tri_id = '0;
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [5:0]  req_slot = '0;
  logic [7:0]  req_tri = '0;
  logic        tmax_valid = 1'b0;
  logic [5:0]  tmax_slot = '0;
  logic [31:0] tmax_value = '0;
  logic        hit_valid;
  logic        hit_flag;
  logic [5:0]  hit_slot;
  logic [31:0] hit_id;
  logic [31:0] hit_t;
  logic [31:0] hit_det;
  logic [31:0] hit_u;
  logic [31:0] hit_v;
  logic [31:0] hit_w;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  rtu_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ray_valid  (ray_valid),
    .ray_ready  (ray_ready),
    .ray_slot   (ray_slot),
    .ray_org_x  (ray_org_x),
    .ray_org_y  (ray_org_y),
    .ray_org_z  (ray_org_z),
    .ray_kx     (ray_kx),
    .ray_ky     (ray_ky),
    .ray_kz     (ray_kz),
    .ray_sx     (ray_sx),
    .ray_sy     (ray_sy),
    .ray_sz     (ray_sz),
    .ray_cull   (ray_cull),
    .ray_tmax   (ray_tmax),
    .tri_valid  (tri_valid),
    .tri_ready  (tri_ready),
    .tri_index  (tri_index),
    .tri_v0_x   (tri_v0_x),
    .tri_v0_y   (tri_v0_y),
    .tri_v0_z   (tri_v0_z),
    .tri_v1_x   (tri_v1_x),
    .tri_v1_y   (tri_v1_y),
    .tri_v1_z   (tri_v1_z),
    .tri_v2_x   (tri_v2_x),
    .tri_v2_y   (tri_v2_y),
    .tri_v2_z   (tri_v2_z),
    .tri_id     (tri_id),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_slot   (req_slot),
    .req_tri    (req_tri),
    .tmax_valid (tmax_valid),
    .tmax_slot  (tmax_slot),
    .tmax_value (tmax_value),
    .hit_valid  (hit_valid),
    .hit_flag   (hit_flag),
    .hit_slot   (hit_slot),
    .hit_id     (hit_id),
    .hit_t      (hit_t),
    .hit_det    (hit_det),
    .hit_u      (hit_u),
    .hit_v      (hit_v),
    .hit_w      (hit_w),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int passed = 0;
  int failed = 0;
  int messages = 0;
  logic checking = 1'b0;
  logic apb_reset_done = 1'b0;
  int core_cycle = 0;

  // clocks
  always #(CLOCK_HALF) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  always @(posedge clk) begin
    core_cycle++;
  end

  task automatic record(input logic ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (messages < MESSAGE_LIMIT) begin
        messages++;
        $display("FAIL at %0t, core cycle %0d: %s", $realtime, core_cycle, what);
      end
    end
  endtask

  // control outputs, sampled half a cycle after each edge of their own clock
  always @(negedge clk) begin
    if (checking) begin
      record(!$isunknown(req_ready), $sformatf("req_ready is %b", req_ready));
      record(!$isunknown(ray_ready), $sformatf("ray_ready is %b", ray_ready));
      record(!$isunknown(tri_ready), $sformatf("tri_ready is %b", tri_ready));
      record(!$isunknown(hit_valid), $sformatf("hit_valid is %b", hit_valid));
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      record(!$isunknown(pready), $sformatf("pready is %b", pready));
      record(!$isunknown(pslverr), $sformatf("pslverr is %b", pslverr));
    end
  end

  // reset sequence
  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_reset_done = 1'b1;
  end

  task automatic wait_ready(ref logic ready, input string port);
    int waited = 0;
    while (ready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    record(ready === 1'b1, {port, " transfer not accepted"});
    @(negedge clk);
  endtask

  task automatic apb_read(input logic [11:0] address);
    int waited = 0;
    @(negedge pclk);
    psel = 1'b1;
    paddr = address;
    pwrite = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1 && waited < APB_LIMIT) begin
      @(negedge pclk);
      waited++;
    end
    record(pready === 1'b1 && pslverr === 1'b0 && prdata === ID_VALUE,
           $sformatf("APB read of 0x%03h gave pready %b, pslverr %b, prdata %h", address, pready, pslverr, prdata));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  initial begin
    int waited;

    // both resets held for their minimum lengths, then released
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    wait (apb_reset_done);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    // idle
    repeat (20) @(negedge clk);

    // one launch: from the origin along +z, so kz = 2 and the shear is zero
    ray_valid = 1'b1;
    ray_slot = 6'd5;
    ray_kx = 2'd0;
    ray_ky = 2'd1;
    ray_kz = 2'd2;
    ray_sz = 32'h3F800000;
    ray_tmax = 32'h42C80000;
    wait_ready(ray_ready, "launch");
    ray_valid = 1'b0;

    // one fill: a triangle in the plane z = 5 around the axis
    tri_valid = 1'b1;
    tri_index = 8'd3;
    tri_v0_x = 32'hBF800000;
    tri_v0_y = 32'hBF800000;
    tri_v0_z = 32'h40A00000;
    tri_v1_x = 32'h3F800000;
    tri_v1_y = 32'hBF800000;
    tri_v1_z = 32'h40A00000;
    tri_v2_x = 32'h00000000;
    tri_v2_y = 32'h3F800000;
    tri_v2_z = 32'h40A00000;
    tri_id = 32'h00001234;
    wait_ready(tri_ready, "fill");
    tri_valid = 1'b0;

    // one test, then its record
    req_valid = 1'b1;
    req_slot = 6'd5;
    req_tri = 8'd3;
    wait_ready(req_ready, "test");
    req_valid = 1'b0;

    waited = 0;
    while (hit_valid !== 1'b1 && waited < RECORD_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    record(hit_valid === 1'b1 && !$isunknown(hit_flag) && hit_id === 32'h00001234,
           $sformatf("hit record: valid %b, flag %b, id %h", hit_valid, hit_flag, hit_id));

    apb_read(12'h000);

    repeat (20) @(negedge clk);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("unknown or missing control outputs after reset");
    end
    $finish;
  end

endmodule
