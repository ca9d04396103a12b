module lsc_err_count_tb;

  logic clk;
  logic rst_n;
  int   errors;
  int   cycle;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // DESIGN UNDER TEST
  logic        ev0_valid;
  logic [2:0]  ev0_rank;
  logic [19:0] ev0_devices;
  logic        ev1_valid;
  logic [2:0]  ev1_rank;
  logic [19:0] ev1_devices;
  logic        ev2_valid;
  logic [2:0]  ev2_rank;
  logic [19:0] ev2_devices;
  logic [31:0] cfg_threshold;
  logic        crossing_valid;
  logic [2:0]  crossing_rank;
  logic [4:0]  crossing_device;
  logic        cnt_req_valid;
  logic        cnt_req_write;
  logic [7:0]  cnt_req_address;
  logic [31:0] cnt_req_wdata;
  logic        cnt_rsp_valid;
  logic        cnt_rsp_error;
  logic [31:0] cnt_rsp_rdata;
  logic        clear_busy;
  logic        event_lost;
  logic [15:0] lost_count;

  lsc_err_count u_errors (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .ev0_valid       (ev0_valid),
    .ev0_rank        (ev0_rank),
    .ev0_devices     (ev0_devices),
    .ev1_valid       (ev1_valid),
    .ev1_rank        (ev1_rank),
    .ev1_devices     (ev1_devices),
    .ev2_valid       (ev2_valid),
    .ev2_rank        (ev2_rank),
    .ev2_devices     (ev2_devices),
    .cfg_threshold   (cfg_threshold),
    .crossing_valid  (crossing_valid),
    .crossing_rank   (crossing_rank),
    .crossing_device (crossing_device),
    .cnt_req_valid   (cnt_req_valid),
    .cnt_req_write   (cnt_req_write),
    .cnt_req_address (cnt_req_address),
    .cnt_req_wdata   (cnt_req_wdata),
    .cnt_rsp_valid   (cnt_rsp_valid),
    .cnt_rsp_error   (cnt_rsp_error),
    .cnt_rsp_rdata   (cnt_rsp_rdata),
    .clear_busy      (clear_busy),
    .event_lost      (event_lost),
    .lost_count      (lost_count)
  );

  // REFERENCE MODEL
  // Events of the ports in cycle t are taken in cycle t + 1 against the
  // buffer as it stands at the start of that cycle. An entry leaves the
  // buffer at the end of the cycle in which its RAM read is issued.
  typedef struct {
    logic [2:0] rank;
    logic [4:0] device;
    int         count;
  } entry_t;

  typedef struct {
    logic [7:0] address;
    int         count;
    longint     old;
  } update_t;

  typedef struct {
    logic        error;
    logic        check_data;
    logic [31:0] rdata;
  } response_t;

  typedef struct {
    logic [2:0] rank;
    logic [4:0] device;
  } crossing_t;

  entry_t      buffer [$];
  update_t     updates [int];       // by cycle of the RAM write
  response_t   responses [int];     // by cycle of the response
  crossing_t   crossings [int];     // by cycle of the pulse
  int          lost_by_cycle [int]; // drops of a cycle, by cycle of the count update
  longint      counters [256];
  logic        model_clearing;
  int          clear_left;
  logic        pending;
  logic        pending_write;
  logic [7:0]  pending_address;
  logic [31:0] pending_wdata;
  int          pending_wait;
  int          model_lost;
  logic        model_event_lost;
  logic [39:0] taken_events;        // events of the ports in the last cycle, in order
  logic [2:0]  taken_rank [3];
  int          request_cycle;
  int          worst_response;
  int          drops_seen;
  int          crossings_seen;
  int          responses_seen;
  int          hits_seen;

  task automatic model_reset();
    buffer.delete();
    updates.delete();
    responses.delete();
    crossings.delete();
    lost_by_cycle.delete();
    model_clearing   = 1'b1;
    clear_left       = 256;
    pending          = 1'b0;
    model_lost       = 0;
    model_event_lost = 1'b0;
    taken_events     = '0;
    for (int address = 0; address < 256; address++) begin
      counters[address] = 64'hDEAD_BEEF;
    end
  endtask

  function automatic int line_of(input int index);
    return (index < 10) ? 0 : (index < 20) ? 1 : 2;
  endfunction

  function automatic logic [4:0] device_of(input int index);
    return 5'((index < 20) ? index : index - 20);
  endfunction

  // One cycle of the model; the ports' values of this cycle are the inputs.
  task automatic model_step();
    logic write_now;
    logic access_now;
    logic drain;
    int   free;
    int   dropped;

    write_now  = updates.exists(cycle);
    access_now = !model_clearing && !write_now && pending && (buffer.size() == 0 || pending_wait == 8);
    drain      = !model_clearing && !write_now && !access_now && buffer.size() != 0;

    // RAM port
    if (model_clearing) begin
      counters[256 - clear_left] = 0;
    end else if (write_now) begin
      update_t update;
      longint  value;
      update = updates[cycle];
      value  = update.old + longint'(update.count);
      if (value > 64'hFFFF_FFFF) begin
        value = 64'hFFFF_FFFF;
      end
      counters[update.address] = value;
      if (update.old < longint'(cfg_threshold) && longint'(cfg_threshold) <= value) begin
        crossings[cycle + 2] = '{rank: update.address[7:5], device: update.address[4:0]};
      end
      updates.delete(cycle);
    end else if (access_now) begin
      if (pending_write) begin
        counters[pending_address] = {32'b0, pending_wdata};
        responses[cycle + 2] = '{error: 1'b0, check_data: 1'b0, rdata: '0};
      end else begin
        responses[cycle + 2] = '{error: 1'b0, check_data: 1'b1, rdata: counters[pending_address][31:0]};
      end
    end

    // events taken this cycle
    free    = 4 - buffer.size();
    dropped = 0;
    for (int index = 0; index < 40; index++) begin
      if (taken_events[index]) begin
        logic [2:0] rank;
        logic [4:0] device;
        int         found;
        rank   = taken_rank[line_of(index)];
        device = device_of(index);
        found  = -1;
        foreach (buffer[position]) begin
          if (buffer[position].rank == rank && buffer[position].device == device) begin
            found = position;
          end
        end
        if (found >= 0) begin
          buffer[found].count = (buffer[found].count == 255) ? 255 : buffer[found].count + 1;
          hits_seen++;
        end else if (free > 0) begin
          buffer.push_back('{rank: rank, device: device, count: 1});
          free--;
        end else begin
          dropped++;
        end
      end
    end
    lost_by_cycle[cycle + 2] = dropped;
    drops_seen += dropped;

    if (drain) begin
      entry_t oldest;
      oldest = buffer.pop_front();
      updates[cycle + 2] = '{address: {oldest.rank, oldest.device}, count: oldest.count,
                             old: counters[{oldest.rank, oldest.device}]};
    end

    // register requests
    if (cnt_req_valid) begin
      request_cycle = cycle;
      if (model_clearing) begin
        responses[cycle + 1] = '{error: 1'b1, check_data: 1'b0, rdata: '0};
      end else begin
        pending         = 1'b1;
        pending_write   = cnt_req_write;
        pending_address = cnt_req_address;
        pending_wdata   = cnt_req_wdata;
        pending_wait    = 0;
      end
    end else if (access_now) begin
      pending = 1'b0;
    end else if (pending && pending_wait < 8) begin
      pending_wait++;
    end

    if (model_clearing) begin
      clear_left--;
      model_clearing = (clear_left != 0);
    end

    taken_events = {ev2_devices & {20{ev2_valid}}, ev1_devices[9:0] & {10{ev1_valid}},
                    ev0_devices[9:0] & {10{ev0_valid}}};
    taken_rank[0] = ev0_rank;
    taken_rank[1] = ev1_rank;
    taken_rank[2] = ev2_rank;
  endtask

  // Outputs of the cycle against the model's figures for it.
  task automatic check_outputs();
    if (clear_busy !== model_clearing) begin
      $error("cycle %0d: clear_busy %b, expected %b", cycle, clear_busy, model_clearing);
      errors++;
    end

    if (lost_by_cycle.exists(cycle)) begin
      model_lost       = (model_lost + lost_by_cycle[cycle] > 65535) ? 65535 : model_lost + lost_by_cycle[cycle];
      model_event_lost = (lost_by_cycle[cycle] != 0);
      lost_by_cycle.delete(cycle);
    end else begin
      model_event_lost = 1'b0;
    end
    if (lost_count !== 16'(model_lost) || event_lost !== model_event_lost) begin
      $error("cycle %0d: lost count %0d event %b, expected %0d %b", cycle, lost_count, event_lost, model_lost,
             model_event_lost);
      errors++;
    end

    if (crossings.exists(cycle)) begin
      if (crossing_valid !== 1'b1 || crossing_rank !== crossings[cycle].rank
          || crossing_device !== crossings[cycle].device) begin
        $error("cycle %0d: crossing of rank %0d device %0d missing", cycle, crossings[cycle].rank,
               crossings[cycle].device);
        errors++;
      end
      crossings_seen++;
      crossings.delete(cycle);
    end else if (crossing_valid !== 1'b0) begin
      $error("cycle %0d: unexpected crossing of rank %0d device %0d", cycle, crossing_rank, crossing_device);
      errors++;
    end

    if (responses.exists(cycle)) begin
      if (cnt_rsp_valid !== 1'b1 || cnt_rsp_error !== responses[cycle].error
          || (responses[cycle].check_data && cnt_rsp_rdata !== responses[cycle].rdata)) begin
        $error("cycle %0d: register response wrong: valid %b error %b data %h, expected error %b data %h",
               cycle, cnt_rsp_valid, cnt_rsp_error, cnt_rsp_rdata, responses[cycle].error,
               responses[cycle].rdata);
        errors++;
      end
      if (cycle - request_cycle > worst_response) begin
        worst_response = cycle - request_cycle;
      end
      responses_seen++;
      responses.delete(cycle);
    end else if (cnt_rsp_valid !== 1'b0) begin
      $error("cycle %0d: unexpected register response", cycle);
      errors++;
    end
  endtask

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      if (rst_n) begin
        check_outputs();
        model_step();
      end else begin
        model_reset();
      end
      cycle++;
    end
  end

  // STIMULUS
  logic request_busy;

  task automatic idle_events();
    ev0_valid   = 1'b0;
    ev1_valid   = 1'b0;
    ev2_valid   = 1'b0;
    ev0_devices = 20'($urandom);
    ev1_devices = 20'($urandom);
    ev2_devices = 20'($urandom);
    ev0_rank    = 3'($urandom);
    ev1_rank    = 3'($urandom);
    ev2_rank    = 3'($urandom);
  endtask

  // A line's devices: up to 'most' set bits among 'width' devices.
  function automatic logic [19:0] random_devices(input int width, input int most);
    logic [19:0] devices;
    devices = '0;
    repeat (1 + $urandom % most) begin
      devices[$urandom % width] = 1'b1;
    end
    return devices;
  endfunction

  // Each line is valid with probability 'density' in 16ths, its rank drawn
  // from the lowest 'ranks' ranks.
  task automatic random_events(input int density, input int ranks, input int most);
    idle_events();
    if ($urandom % 16 < density) begin
      ev0_valid   = 1'b1;
      ev0_rank    = 3'($urandom % ranks);
      ev0_devices = random_devices(10, most);
    end
    if ($urandom % 16 < density) begin
      ev1_valid   = 1'b1;
      ev1_rank    = 3'($urandom % ranks);
      ev1_devices = random_devices(10, most);
    end
    if ($urandom % 16 < density) begin
      ev2_valid   = 1'b1;
      ev2_rank    = 3'($urandom % ranks);
      ev2_devices = random_devices(20, most);
    end
  endtask

  // Requests wait for the response of the last one.
  task automatic register_request(input logic write, input logic [7:0] address, input logic [31:0] wdata);
    cnt_req_valid   = 1'b1;
    cnt_req_write   = write;
    cnt_req_address = address;
    cnt_req_wdata   = wdata;
    request_busy    = 1'b1;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (cnt_rsp_valid) begin
        request_busy = 1'b0;
      end
    end
  end

  task automatic run_cycles(input int cycles, input int density, input int ranks, input int most,
                            input int request_rate);
    repeat (cycles) begin
      @(negedge clk);
      random_events(density, ranks, most);
      cnt_req_valid = 1'b0;
      if (!request_busy && $urandom % 16 < request_rate) begin
        register_request(1'($urandom % 4 == 0), 8'($urandom % 160), $urandom % 64);
      end
    end
  endtask

  task automatic quiet(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      idle_events();
      cnt_req_valid = 1'b0;
    end
  endtask

  task automatic read_all_counters();
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      register_request(1'b0, 8'(address), '0);
      @(negedge clk);
      cnt_req_valid = 1'b0;
      wait (!request_busy);
    end
  endtask

  initial begin
    rst_n         = 1'b0;
    cnt_req_valid = 1'b0;
    request_busy  = 1'b0;
    cfg_threshold = 32'd40;
    idle_events();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // The design takes events while it clears, which the system never sends,
    // so that the 8-bit increment count can be driven into saturation.
    @(negedge clk);
    register_request(1'b0, 8'd3, '0);
    repeat (200) begin
      @(negedge clk);
      cnt_req_valid = 1'b0;
      idle_events();
      ev0_valid   = 1'b1;
      ev0_rank    = 3'd5;
      ev0_devices = 20'h00010;
      ev2_valid   = 1'b1;
      ev2_rank    = 3'd5;
      ev2_devices = 20'h00010;
    end
    quiet(80);

    // random traffic, from sparse to dense
    run_cycles(3000, 2, 8, 2, 4);
    run_cycles(3000, 6, 2, 3, 4);
    run_cycles(3000, 12, 8, 8, 8);
    quiet(20);

    // counter saturation and threshold
    @(negedge clk);
    register_request(1'b1, {3'd1, 5'd7}, 32'hFFFF_FFFD);
    @(negedge clk);
    cnt_req_valid = 1'b0;
    wait (!request_busy);
    cfg_threshold = 32'hFFFF_FFFF;
    repeat (6) begin
      @(negedge clk);
      idle_events();
      ev1_valid   = 1'b1;
      ev1_rank    = 3'd1;
      ev1_devices = 20'h00000;
      ev2_valid   = 1'b1;
      ev2_rank    = 3'd1;
      ev2_devices = 20'h00080;
      @(negedge clk);
      idle_events();
    end
    quiet(20);
    cfg_threshold = 32'd25;
    run_cycles(3000, 4, 2, 2, 6);
    quiet(20);

    // register access under a buffer that never empties
    cfg_threshold = 32'd1000;
    run_cycles(2000, 16, 8, 4, 16);
    quiet(20);

    // floods until the lost count saturates
    repeat (2200) begin
      @(negedge clk);
      cnt_req_valid = 1'b0;
      ev0_valid   = 1'b1;
      ev1_valid   = 1'b1;
      ev2_valid   = 1'b1;
      ev0_rank    = 3'($urandom);
      ev1_rank    = 3'($urandom);
      ev2_rank    = 3'($urandom);
      ev0_devices = 20'h003FF;
      ev1_devices = 20'h003FF;
      ev2_devices = 20'hFFFFF;
    end
    quiet(40);
    read_all_counters();
    quiet(10);

    $display("events hit %0d, dropped %0d, crossings %0d, responses %0d, slowest response %0d cycles",
             hits_seen, drops_seen, crossings_seen, responses_seen, worst_response);
    if (lost_count != 16'hFFFF) begin
      $error("lost count did not saturate");
      errors++;
    end
    if (worst_response > 13) begin
      $error("a register response took %0d cycles", worst_response);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS lsc_err_count_tb");
    end else begin
      $error("FAIL lsc_err_count_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
