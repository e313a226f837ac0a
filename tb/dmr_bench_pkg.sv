package dmr_bench_pkg;

  import dmr_pkg::*;

  localparam int WH_CREDITS = 16;
  localparam int PE_CREDITS = 6;
  localparam int LOAD_LATENCY = 5;
  localparam int ROUTE_LATENCY = 3;
  localparam int WAIT_BOUND = 10;
  localparam int MAX_ERRORS = 20;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int SATURATE_WATCHDOG_CYCLES = 100000;
  localparam int RING_WATCHDOG_CYCLES = 150000;
  localparam int COUNTER_MAX = 16'hFFFF;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_NODE = 12'h008;
  localparam logic [11:0] REG_HELD = 12'h00C;
  localparam logic [11:0] REG_PROUTE = 12'h010;
  localparam logic [11:0] REG_WRONG_WAY = 12'h030;
  localparam logic [11:0] REG_FRAME_DROP = 12'h034;
  localparam logic [11:0] REG_TXD_SRC = 12'h040;
  localparam logic [11:0] REG_TXD_DST = 12'h044;
  localparam logic [11:0] REG_TXD_PUSH = 12'h048;
  localparam logic [11:0] REG_TX_STATUS = 12'h04C;
  localparam logic [11:0] REG_RING_BASE = 12'h050;
  localparam logic [11:0] REG_RING_SIZE = 12'h054;
  localparam logic [11:0] REG_RING_PTR = 12'h058;
  localparam logic [11:0] REG_RX_STATUS = 12'h060;
  localparam logic [11:0] REG_RX_POP = 12'h064;
  localparam logic [11:0] REG_RX_LEVEL = 12'h068;
  localparam logic [31:0] ID_VALUE = 32'h444D_5201;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  side;
    logic [15:0] gap;
    logic [31:0] id;
  } flit_t;

  typedef struct packed {
    logic        write;
    logic [10:0] addr;
    logic [63:0] data;
    logic        from_shadow;
    logic        probe;
    logic [15:0] gap;
  } request_t;

  typedef struct packed {
    logic [63:0] value;
    logic [63:0] alt;
    logic [1:0]  state;
    logic [10:0] addr;
    logic        probe;
    logic [31:0] launch;
    logic [31:0] accepted;
  } load_t;

  typedef struct packed {
    logic [10:0] addr;
    logic [63:0] old_value;
    logic [1:0]  old_state;
    logic [31:0] accepted;
  } write_record_t;

  class bench;

    static int errors = 0;
    static logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
    static int cycle = 0;
    static int negedge_index = 0;
    static logic [63:0] shadow_value [2048];
    static logic [63:0] shadow_alt [2048];
    static logic [1:0]  shadow_state [2048];
    static write_record_t recent_writes [$];
    static request_t request_queue [4][$];
    static load_t    load_queue [4][$];
    static int       idle_count [4];
    static int       last_response [4];
    static int       accepted_count [4];
    static int       load_count [4];
    static int       max_probe_latency = 0;
    static int       max_wait = 0;
    static bit       measure_wait = 1'b0;
    static bit       proc_junk = 1'b1;
    static flit_t input_queue [8][$];
    static int    packet_sources [4][$];
    static int    response_count [4];
    static int    input_idle [8];
    static int    upstream_credits [4][2];
    static logic [1:0] credit_seen [4];
    static int    input_sent [4][2];
    static int    sent_at [65536];
    static int    flit_serial = 1;
    static bit    router_enable_started = 1'b0;
    // a power-of-two count, because the simulator loses pushes into queue arrays of other sizes
    static flit_t expected_queue [64][$];
    static int    lock_source [4][2];
    static int    sink_avail [4][2];
    static logic [1:0] credit_given_1 [4];
    static logic [1:0] credit_given_2 [4];
    static int    sink_initial [4][2];
    static int    sink_pending [4][2];
    static bit    sink_hold [4][2];
    static bit    sink_tied [4];
    static int    sink_free_since [4];
    static int    echo_to [4];
    static int    output_count [4][2];
    static int    max_route_latency = 0;
    static int    input_first [4][2];
    static int    input_last [4][2];
    static int    output_first [4];
    static int    output_last [4];
    static int    output_base [4];
    static int    echo_serial = 0;
    static bit         model_enable;
    static logic [1:0] model_node_x;
    static logic [1:0] model_node_y;
    static bit         model_route_enable [5];
    static logic [2:0] model_route_out [5];
    static int         model_ring_base;
    static int         model_ring_size;
    static int         model_ring_offset;
    static int         model_wrong_way;
    static int         model_frame_drop;
    static logic [31:0] status_queue [$];
    static bit         model_overflow;

    static function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
      if (errors >= MAX_ERRORS) begin
        $display("too many errors, stopping");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static function logic [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[31:0];
    endfunction

    static function logic [63:0] random64();
      logic [63:0] value;
      value[31:0] = random32();
      value[63:32] = random32();
      return value;
    endfunction

    static function int random_below(int limit);
      return int'(random32() % limit);
    endfunction

    static function void shadow_write(int addr, logic [63:0] value);
      shadow_value[addr % 2048] = value;
      shadow_state[addr % 2048] = 2'd1;
    endfunction

    static function void shadow_forget(int addr);
      shadow_state[addr % 2048] = 2'd0;
    endfunction

    static function int expected_index(int out_port, int source, int class_bit);
      return out_port * 10 + source * 2 + class_bit;
    endfunction

    static function void expect_flit(int out_port, int source, logic [63:0] data, logic [7:0] side,
                                        int id);
      flit_t entry;
      entry.data = data;
      entry.side = side;
      entry.gap = '0;
      entry.id = id;
      expected_queue[expected_index(out_port, source, side[SIDE_PERSISTENT])].push_back(entry);
    endfunction

    static function int queue_flit(int in_port, logic [63:0] data, logic [7:0] side, int gap);
      flit_t entry;
      entry.data = data;
      entry.side = side;
      entry.gap = 16'(gap);
      entry.id = flit_serial;
      flit_serial = (flit_serial + 1) % 65536;
      if (flit_serial == 0) begin
        flit_serial = 1;
      end
      sent_at[entry.id] = -1;
      input_queue[in_port * 2 + side[SIDE_PERSISTENT]].push_back(entry);
      return entry.id;
    endfunction

    static function void flush_on_reset(int clk_reset_start);
      int lost;
      for (int port = 0; port < 4; port++) begin
        while (load_queue[port].size() > 0) begin
          if (load_queue[port][0].accepted + 2 <= clk_reset_start) begin
            fail($sformatf("proc %0d: load of 0x%03h accepted at edge %0d was lost in the reset at edge %0d",
                           port, load_queue[port][0].addr, load_queue[port][0].accepted,
                           clk_reset_start));
          end
          void'(load_queue[port].pop_front());
        end
        last_response[port] = -1000;
        for (int class_bit = 0; class_bit < 2; class_bit++) begin
          upstream_credits[port][class_bit] = 0;
          sink_avail[port][class_bit] = 0;
          sink_initial[port][class_bit] = 0;
          sink_pending[port][class_bit] = 0;
          lock_source[port][class_bit] = -1;
        end
        credit_seen[port] = '0;
        credit_given_1[port] = '0;
        credit_given_2[port] = '0;
      end
      lost = 0;
      for (int index = 0; index < 40; index++) begin
        lost += expected_queue[index].size();
        expected_queue[index].delete();
      end
      // writes accepted near the reset may or may not have landed
      foreach (recent_writes[index]) begin
        if (recent_writes[index].accepted + 1 >= clk_reset_start) begin
          int addr = recent_writes[index].addr;
          if (recent_writes[index].old_state == 2'd1 && shadow_state[addr] == 2'd1) begin
            shadow_alt[addr] = recent_writes[index].old_value;
            shadow_state[addr] = 2'd2;
          end else begin
            shadow_state[addr] = 2'd0;
          end
        end
      end
      recent_writes.delete();
      router_enable_started = 1'b0;
      reset_register_model();
    endfunction

    static function void receive_flit(int port, logic [63:0] data, logic [7:0] side);
      int class_bit = int'(side[SIDE_PERSISTENT]);
      int source;
      flit_t entry;

      if ($isunknown({data, side})) begin
        fail($sformatf("mesh out %0d: flit with unknown bits %016h %02h", port, data, side));
        return;
      end
      output_count[port][class_bit]++;
      if (output_first[port] < 0) begin
        output_first[port] = negedge_index;
      end
      output_last[port] = negedge_index;
      if (sink_avail[port][class_bit] <= 0) begin
        fail($sformatf("mesh out %0d: class %0d flit %016h sent without a credit", port, class_bit,
                       data));
      end else begin
        sink_avail[port][class_bit]--;
      end
      sink_pending[port][class_bit]++;

      if (echo_to[port] >= 0) begin
        void'(queue_flit(echo_to[port], data, side, 0));
        echo_serial++;
        return;
      end

      source = lock_source[port][class_bit];
      if (source < 0) begin
        for (int candidate = 0; candidate < 5; candidate++) begin
          int index = expected_index(port, candidate, class_bit);
          if (source < 0 && expected_queue[index].size() > 0
              && expected_queue[index][0].data === data && expected_queue[index][0].side === side) begin
            source = candidate;
          end
        end
        if (source < 0) begin
          string fronts = "";
          for (int candidate = 0; candidate < 5; candidate++) begin
            int index = expected_index(port, candidate, class_bit);
            if (expected_queue[index].size() > 0) begin
              fronts = {fronts, $sformatf(" [from %0d: %016h %02h]", candidate,
                                          expected_queue[index][0].data,
                                          expected_queue[index][0].side)};
            end
          end
          fail($sformatf("mesh out %0d: unexpected class %0d flit %016h side %02h, expected one of%s",
                         port, class_bit, data, side, fronts == "" ? " none" : fronts));
          return;
        end
        if (!side[SIDE_HEAD]) begin
          fail($sformatf("mesh out %0d: class %0d flit %016h starts a %s without its head bit",
                         port,
                         class_bit, data, class_bit ? "frame" : "packet"));
        end
      end else begin
        int index = expected_index(port, source, class_bit);
        if (expected_queue[index].size() == 0) begin
          fail($sformatf("mesh out %0d: class %0d flit %016h side %02h after the end of input %0d's traffic",
                         port, class_bit, data, side, source));
          return;
        end
        if (expected_queue[index][0].data !== data || expected_queue[index][0].side !== side) begin
          fail($sformatf("mesh out %0d: class %0d flit %016h side %02h, expected %016h side %02h from input %0d",
                         port, class_bit, data, side, expected_queue[index][0].data,
                         expected_queue[index][0].side, source));
          void'(expected_queue[index].pop_front());
          return;
        end
      end

      entry = expected_queue[expected_index(port, source, class_bit)].pop_front();
      if (side[SIDE_HEAD] && lock_source[port][class_bit] < 0 && class_bit == 0) begin
        packet_sources[port].push_back(source);
      end
      lock_source[port][class_bit] = side[SIDE_TAIL] ? -1 : source;

      // route latency of persistent flits that found a credit
      if (class_bit == 1 && entry.id != 0 && sent_at[entry.id] >= 0) begin
        int latency = negedge_index - sent_at[entry.id] + 1;
        if (sent_at[entry.id] > sink_free_since[port] + 2) begin
          if (latency > max_route_latency) begin
            max_route_latency = latency;
          end
          if (latency > ROUTE_LATENCY) begin
            fail($sformatf("mesh out %0d: persistent flit %016h crossed in %0d cycles with a credit waiting",
                           port, data, latency));
          end
        end
      end
    endfunction

    static function void reset_register_model();
      model_enable = 1'b0;
      model_node_x = '0;
      model_node_y = '0;
      for (int index = 0; index < 5; index++) begin
        model_route_enable[index] = 1'b0;
        model_route_out[index] = '0;
      end
      model_ring_base = 0;
      model_ring_size = 2048;
      model_ring_offset = 0;
      model_wrong_way = 0;
      model_frame_drop = 0;
      status_queue.delete();
      model_overflow = 1'b0;
    endfunction

    // from release 1.3 a ring register write is refused while any such route is enabled
    static function bit route_into_local();
      for (int port = 0; port < PORT_LOCAL; port++) begin
        if (model_route_enable[port] && model_route_out[port] == 3'(PORT_LOCAL)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    static function logic [31:0] counter_reading(int count);
      return 32'(count > COUNTER_MAX ? COUNTER_MAX : count);
    endfunction

    static function bit route_faces_off(logic [2:0] out_port);
      return (out_port == 3'(PORT_W) && model_node_x == 2'd0) || (out_port == 3'(PORT_E) && model_node_x == 2'd3)
          || (out_port == 3'(PORT_S) && model_node_y == 2'd0) || (out_port == 3'(PORT_N) && model_node_y == 2'd3);
    endfunction

    static function bit route_refused(int in_port, logic [31:0] value);
      logic [2:0] out_port = value[3:1];
      if (!value[0]) begin
        return 1'b0;
      end
      if (out_port > 3'd4 || int'(out_port) == in_port || route_faces_off(out_port)) begin
        return 1'b1;
      end
      for (int other = 0; other < 5; other++) begin
        if (other != in_port && model_route_enable[other] && model_route_out[other] == out_port) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    static function int xy_route(logic [1:0] dst_x, logic [1:0] dst_y);
      if (dst_x > model_node_x) begin
        return PORT_E;
      end else if (dst_x < model_node_x) begin
        return PORT_W;
      end else if (dst_y > model_node_y) begin
        return PORT_N;
      end else if (dst_y < model_node_y) begin
        return PORT_S;
      end
      return PORT_LOCAL;
    endfunction

    static function logic [63:0] head_word(logic [1:0] dst_x, logic [1:0] dst_y, logic [1:0] src_x,
                                              logic [1:0] src_y, logic [10:0] addr, int length);
      logic [63:0] word = '0;
      word[1:0] = dst_x;
      word[3:2] = dst_y;
      word[5:4] = src_x;
      word[7:6] = src_y;
      word[18:8] = addr;
      word[24:19] = 6'(length);
      return word;
    endfunction

    static function logic [7:0] side_bits(bit head, bit tail, bit persistent, logic [4:0] tag);
      return {tag, persistent, tail, head};
    endfunction

    static function logic [31:0] status_record(bit class_bit, logic [1:0] src_x, logic [1:0] src_y,
                                                  logic [4:0] tag, int length, bit error);
      logic [31:0] record = '0;
      record[0] = 1'b1;
      record[1] = class_bit;
      record[3:2] = src_x;
      record[5:4] = src_y;
      record[10:6] = tag;
      record[22:11] = 12'(length);
      record[23] = error;
      return record;
    endfunction

    static function void push_status(logic [31:0] record);
      if (status_queue.size() >= STATUS_QUEUE_DEPTH) begin
        model_overflow = 1'b1;
      end else begin
        status_queue.push_back(record);
      end
    endfunction

    static function int ring_address();
      return (model_ring_base + model_ring_offset) % 2048;
    endfunction

    static function void ring_advance();
      model_ring_offset++;
      if (model_ring_offset >= model_ring_size) begin
        model_ring_offset = 0;
      end
    endfunction

    static function void neighbour_ready(int port);
      sink_initial[port][0] = WH_CREDITS;
      sink_initial[port][1] = PE_CREDITS;
      sink_free_since[port] = negedge_index + PE_CREDITS;
    endfunction

    static function void hold_output(int port, int class_bit, bit hold);
      sink_hold[port][class_bit] = hold;
      if (!hold) begin
        sink_free_since[port] = negedge_index + PE_CREDITS;
      end else begin
        sink_free_since[port] = 1 << 30;
      end
    endfunction

    static function int send_packet(int in_port, logic [1:0] dst_x, logic [1:0] dst_y,
                                       logic [1:0] src_x, logic [1:0] src_y, logic [10:0] addr,
                                       int length, logic [4:0] tag, int words = -1, int gap = 0,
                                       logic [63:0] seed = 64'd0);
      int route = xy_route(dst_x, dst_y);
      logic [63:0] head = head_word(dst_x, dst_y, src_x, src_y, addr, length);
      logic [7:0] side;
      int id;
      if (words < 0) begin
        words = length;
      end
      side = side_bits(1'b1, 1'b0, 1'b0, tag);
      id = queue_flit(in_port, head, side, gap);
      if (route == in_port) begin
        model_wrong_way++;
      end else if (route != PORT_LOCAL) begin
        expect_flit(route, in_port, head, side, id);
      end
      for (int index = 0; index < words; index++) begin
        logic [63:0] data = seed == 0 ? random64() : seed + 64'(index);
        side = side_bits(1'b0, index == words - 1, 1'b0, tag);
        id = queue_flit(in_port, data, side, 0);
        if (route == PORT_LOCAL) begin
          shadow_write(int'(addr) + index, data);
        end else if (route != in_port) begin
          expect_flit(route, in_port, data, side, id);
        end
      end
      if (route == PORT_LOCAL) begin
        push_status(status_record(1'b0, src_x, src_y, tag, words, words != length));
      end
      return route;
    endfunction

    static function void send_frame(int in_port, int length, logic [4:0] tag, int gap = 0,
                                       logic [63:0] seed = 64'd0, int flit_gap = 0);
      bit enabled = model_route_enable[in_port];
      int route = int'(model_route_out[in_port]);
      for (int index = 0; index < length; index++) begin
        logic [63:0] data = seed == 0 ? random64() : seed + 64'(index);
        logic [7:0] side = side_bits(index == 0, index == length - 1, 1'b1, tag);
        int id = queue_flit(in_port, data, side, index == 0 ? gap : flit_gap);
        if (!enabled) begin
          continue;
        end
        if (route == PORT_LOCAL) begin
          shadow_write(ring_address(), data);
          ring_advance();
        end else begin
          expect_flit(route, in_port, data, side, id);
        end
      end
      if (!enabled) begin
        model_frame_drop++;
      end else if (route == PORT_LOCAL) begin
        push_status(status_record(1'b1, 2'd0, 2'd0, tag, length, 1'b0));
      end
    endfunction

    static function void expect_block(bit class_bit, int src, int length, logic [1:0] dst_x,
                                         logic [1:0] dst_y, int dst_addr, logic [4:0] tag);
      if (class_bit) begin
        int route = int'(model_route_out[PORT_LOCAL]);
        if (!model_route_enable[PORT_LOCAL]) begin
          model_frame_drop++;
          return;
        end
        for (int index = 0; index < length; index++) begin
          logic [63:0] data = shadow_value[(src + index) % 2048];
          logic [7:0] side = side_bits(index == 0, index == length - 1, 1'b1, tag);
          if (route != PORT_LOCAL) begin
            expect_flit(route, PORT_LOCAL, data, side, 0);
          end
        end
      end else begin
        int route = xy_route(dst_x, dst_y);
        int done = 0;
        while (done < length) begin
          int words = length - done > MAX_PACKET_WORDS ? MAX_PACKET_WORDS : length - done;
          logic [63:0] head = head_word(dst_x, dst_y, model_node_x, model_node_y,
                                        11'((dst_addr + done) % 2048), words);
          if (route == PORT_LOCAL) begin
            model_wrong_way++;
          end else begin
            expect_flit(route, PORT_LOCAL, head, side_bits(1'b1, 1'b0, 1'b0, tag), 0);
            for (int index = 0; index < words; index++) begin
              expect_flit(route, PORT_LOCAL, shadow_value[(src + done + index) % 2048],
                          side_bits(1'b0, index == words - 1, 1'b0, tag), 0);
            end
          end
          done += words;
        end
      end
    endfunction

    static function void proc_store(int port, int addr, logic [63:0] data, int gap = 0);
      request_t request;
      request.write = 1'b1;
      request.addr = 11'(addr);
      request.data = data;
      request.from_shadow = 1'b1;
      request.probe = 1'b0;
      request.gap = 16'(gap);
      request_queue[port].push_back(request);
    endfunction

    static function void proc_load(int port, int addr, int gap = 0, bit probe = 1'b0);
      request_t request;
      request.write = 1'b0;
      request.addr = 11'(addr);
      request.data = '0;
      request.from_shadow = 1'b1;
      request.probe = probe;
      request.gap = 16'(gap);
      request_queue[port].push_back(request);
    endfunction

    static function bit traffic_done();
      for (int port = 0; port < 4; port++) begin
        if (request_queue[port].size() > 0 || load_queue[port].size() > 0) begin
          return 1'b0;
        end
      end
      for (int index = 0; index < 8; index++) begin
        if (input_queue[index].size() > 0) begin
          return 1'b0;
        end
      end
      for (int index = 0; index < 40; index++) begin
        if (expected_queue[index].size() > 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    static function void report_leftovers(string what);
      for (int port = 0; port < 4; port++) begin
        if (request_queue[port].size() > 0) begin
          fail($sformatf("%s: proc %0d still has %0d requests waiting for ready", what, port,
                         request_queue[port].size()));
        end
        if (load_queue[port].size() > 0) begin
          fail($sformatf("%s: proc %0d still waits for %0d responses (first 0x%03h)", what, port,
                         load_queue[port].size(), load_queue[port][0].addr));
        end
      end
      for (int index = 0; index < 8; index++) begin
        if (input_queue[index].size() > 0) begin
          fail($sformatf("%s: mesh in %0d class %0d still holds %0d flits (no credit)", what,
                         index / 2, index % 2, input_queue[index].size()));
        end
      end
      for (int index = 0; index < 40; index++) begin
        if (expected_queue[index].size() > 0) begin
          fail($sformatf("%s: mesh out %0d never sent %0d class %0d flits from input %0d (first %016h %02h)",
                         what, index / 10, expected_queue[index].size(), index % 2, (index % 10) / 2,
                         expected_queue[index][0].data, expected_queue[index][0].side));
        end
      end
    endfunction

    static function void proc_traffic(int port, int base, int size, int count, int write_percent,
                                         int max_gap = 0);
      for (int index = 0; index < count; index++) begin
        int addr = (base + index % size) % 2048;
        int gap = max_gap > 0 ? random_below(max_gap + 1) : 0;
        if (random_below(100) < write_percent || shadow_state[addr] == 2'd0) begin
          proc_store(port, addr, random64(), gap);
        end else begin
          proc_load(port, addr, gap);
        end
      end
    endfunction

    static function void packet_stream(int in_port, logic [1:0] dst_x, logic [1:0] dst_y, int count,
                                          int words, logic [4:0] tag);
      for (int index = 0; index < count; index++) begin
        void'(send_packet(in_port, dst_x, dst_y, 2'(in_port), 2'(index),
                          11'(1024 + 256 * in_port + 40 * index), words, tag));
      end
    endfunction

    static function int total_accepted();
      return accepted_count[0] + accepted_count[1] + accepted_count[2] + accepted_count[3];
    endfunction

    static function int output_total(int port);
      return output_count[port][0] + output_count[port][1];
    endfunction

    static function void clear_rates();
      for (int port = 0; port < 4; port++) begin
        output_first[port] = -1;
        output_last[port] = -1;
        for (int class_bit = 0; class_bit < 2; class_bit++) begin
          input_first[port][class_bit] = -1;
          input_last[port][class_bit] = -1;
        end
      end
    endfunction

    static function void proc_store_raw(int port, int addr, logic [63:0] data);
      request_t request;
      request.write = 1'b1;
      request.addr = 11'(addr);
      request.data = data;
      request.from_shadow = 1'b0;
      request.probe = 1'b0;
      request.gap = '0;
      request_queue[port].push_back(request);
    endfunction

  endclass

endpackage
