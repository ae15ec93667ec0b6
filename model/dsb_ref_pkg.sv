// Reference model of the striping and balancer block, used by the bench's scoreboard
package dsb_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINKS = 4;
  localparam int FLOWS = 256;
  localparam logic [3:0] NODE_ID = 4'd3;

  // ring operations
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_WRITE_ACK = 4'd8;
  localparam logic [3:0] OP_READ_DATA = 4'd9;
  localparam logic [3:0] OP_BUSY = 4'd10;
  localparam logic [3:0] OP_ERROR = 4'd11;

  // register map
  localparam logic [11:0] REG_AFFINITY = 12'h000;
  localparam logic [11:0] REG_FLOW_STATE = 12'h100;
  localparam logic [11:0] REG_LINK_WEIGHT = 12'h200;
  localparam logic [11:0] REG_LAT_WEIGHT = 12'h204;
  localparam logic [11:0] REG_SPILL_THRESH = 12'h205;
  localparam logic [11:0] REG_CNT_CMD_DROPPED = 12'h210;
  localparam logic [11:0] REG_CNT_WR_TLAST_EARLY = 12'h211;
  localparam logic [11:0] REG_CNT_WR_TLAST_LATE = 12'h212;
  localparam logic [11:0] REG_CNT_CPL_ERR = 12'h213;
  localparam logic [11:0] REG_CNT_CPL_UNKNOWN = 12'h214;
  localparam logic [11:0] REG_LINK_LOAD = 12'h220;
  localparam logic [11:0] REG_LAT_AVG = 12'h224;

  typedef enum int {
    DROP_NONE,
    DROP_RESERVED,
    DROP_ADDRESS,
    DROP_LENGTH,
    DROP_ZERO,
    DROP_WRAP
  } drop_rule_e;

  // completion faults the link model can inject
  typedef enum int {
    CPL_NORMAL,
    CPL_ERR_BEAT,
    CPL_SHORT,
    CPL_LONG
  } cpl_fault_e;

  // beat patterns
  localparam logic [7:0] KIND_READ = 8'h5a;
  localparam logic [7:0] KIND_WRITE = 8'ha5;
  localparam logic [7:0] KIND_JUNK = 8'h3c;

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 31);
    x = x * 64'h7fb5d329728ea185;
    x = x ^ (x >> 27);
    x = x * 64'h81dadef4bc2dd44d;
    x = x ^ (x >> 33);
    return x;
  endfunction

  function automatic logic [511:0] beat_data(logic [63:0] address, logic [7:0] kind);
    logic [511:0] data;
    for (int i = 0; i < 8; i++) begin
      data[64*i +: 64] = mix64(address ^ {kind, 53'd0, 3'(i)});
    end
    return data;
  endfunction

  function automatic logic [127:0] make_command(bit write, logic [7:0] tenant, logic [7:0] flow,
                                               logic [63:0] address, logic [31:0] length,
                                               logic [14:0] reserved = '0);
    return {write, reserved, tenant, flow, address, length};
  endfunction

  function automatic logic [63:0] ring_message(logic [3:0] destination, logic [3:0] source,
                                               logic [3:0] op, logic [11:0] address,
                                               logic [39:0] data);
    return {destination, source, op, address, data};
  endfunction

  function automatic string hex512(logic [511:0] data);
    return $sformatf("%h_%h..%h", data[511:448], data[447:384], data[63:0]);
  endfunction

  // one command and its chunks
  class dsb_chunk;
    int command_index;
    int index;
    int global_index;
    bit write;
    logic [7:0] flow;
    logic [63:0] address;
    int beats;
    bit last;
    int link;
    int tag;
    bit requested;
    realtime request_time;
    bit done;
    realtime done_time;

    // read side
    logic [511:0] read_data[8];
    bit written[8];
    bit error;
    int beats_out;
    int cpl_beats;
    longint last_cpl_cycle;
    longint first_out_cycle;
    realtime first_out_time;
    bit latency_measured;

    // write side
    logic [511:0] write_data[8];
    int write_known;
    int write_beats_out;

    function new();
      link = -1;
      tag = -1;
      for (int i = 0; i < 8; i++) begin
        read_data[i] = '0;
        written[i] = 0;
        write_data[i] = '0;
      end
      requested = 0;
      done = 0;
      error = 0;
      beats_out = 0;
      cpl_beats = 0;
      write_known = 0;
      write_beats_out = 0;
      latency_measured = 0;
      last_cpl_cycle = -1;
      first_out_cycle = -1;
      first_out_time = -1.0;
    endfunction
  endclass

  class dsb_command;
    int index;
    logic [127:0] word;
    bit write;
    logic [14:0] reserved;
    logic [7:0] tenant;
    logic [7:0] flow;
    logic [63:0] address;
    logic [31:0] length;
    drop_rule_e drop;
    dsb_chunk chunks[$];
    int link;
    int required_link;
    realtime accept_time;
    int read_chunks;

    function new(logic [127:0] command_word);
      logic [64:0] finish;
      word = command_word;
      write = command_word[127];
      reserved = command_word[126:112];
      tenant = command_word[111:104];
      flow = command_word[103:96];
      address = command_word[95:32];
      length = command_word[31:0];
      link = -1;
      required_link = -1;
      read_chunks = 0;
      finish = {1'b0, address} + {33'd0, length};
      if (reserved != 0) drop = DROP_RESERVED;
      else if (address[5:0] != 0) drop = DROP_ADDRESS;
      else if (length[5:0] != 0) drop = DROP_LENGTH;
      else if (length == 0) drop = DROP_ZERO;
      else if (finish > 65'h1_0000_0000_0000_0000) drop = DROP_WRAP;
      else drop = DROP_NONE;
    endfunction

    // Chunks end at 512-byte address boundaries.
    function void cut(ref int next_global);
      logic [64:0] position;
      logic [64:0] finish;
      logic [64:0] boundary;
      logic [64:0] chunk_end;
      int n;
      if (drop != DROP_NONE) return;
      position = {1'b0, address};
      finish = {1'b0, address} + {33'd0, length};
      n = 0;
      while (position < finish) begin
        dsb_chunk c;
        boundary = {position[64:9], 9'd0} + 65'd512;
        chunk_end = (boundary < finish) ? boundary : finish;
        c = new();
        c.command_index = index;
        c.index = n;
        c.global_index = next_global;
        c.write = write;
        c.flow = flow;
        c.address = position[63:0];
        c.beats = int'((chunk_end - position) >> 6);
        c.last = (chunk_end == finish);
        chunks.push_back(c);
        next_global++;
        n++;
        position = chunk_end;
      end
      if (!write) read_chunks = n;
    endfunction

    function bit finished_before(realtime when);
      foreach (chunks[i]) begin
        if (!chunks[i].done || chunks[i].done_time >= when) return 0;
      end
      return 1;
    endfunction
  endclass

  // transport write beat as taken at the pins
  class dsb_wr_beat;
    logic [511:0] data;
    bit last;
    function new(logic [511:0] value, bit beat_last);
      data = value;
      last = beat_last;
    endfunction
  endclass

  // scoreboard
  class dsb_reference;
    int errors;
    int max_errors;
    string run_name;

    // configuration shadow
    logic [31:0] affinity[FLOWS];
    bit affinity_valid[FLOWS];
    logic [7:0] link_weight[LINKS];
    logic [7:0] lat_weight;
    logic [23:0] spill_thresh;

    // counters
    int cnt_cmd_dropped;
    int cnt_wr_tlast_early;
    int cnt_wr_tlast_late;
    int cnt_cpl_err;
    int cnt_cpl_unknown[LINKS];

    // commands and chunks since the last core reset
    dsb_command commands[$];
    int next_global;
    dsb_chunk pending[logic [64:0]];
    int last_global_on_link[LINKS];
    dsb_command flow_commands[FLOWS][$];

    // read release order
    dsb_chunk read_queue[FLOWS][$];
    dsb_chunk read_current;

    // write steering
    dsb_command write_commands[$];
    dsb_wr_beat write_beats[$];
    dsb_command write_current;
    int write_beat_index;
    bit write_discard;

    // write requests in progress per link
    dsb_chunk write_out[LINKS];

    // latency figures
    int latency_max;
    int latency_count;

    function new(string name);
      run_name = name;
      errors = 0;
      max_errors = 4;
      latency_max = 0;
      latency_count = 0;
      reset_core();
    endfunction

    function void fail(string message);
      errors++;
      $display("%t ERROR [%s]: %s", $realtime, run_name, message);
    endfunction

    // Everything behind rst_n returns to its reset state.
    function void reset_core();
      foreach (affinity[t]) begin
        affinity[t] = '0;
        affinity_valid[t] = 0;
      end
      foreach (link_weight[n]) link_weight[n] = 8'd1;
      lat_weight = 8'd1;
      spill_thresh = 24'd1024;
      cnt_cmd_dropped = 0;
      cnt_wr_tlast_early = 0;
      cnt_wr_tlast_late = 0;
      cnt_cpl_err = 0;
      foreach (cnt_cpl_unknown[n]) cnt_cpl_unknown[n] = 0;
      commands.delete();
      next_global = 0;
      pending.delete();
      foreach (last_global_on_link[n]) last_global_on_link[n] = -1;
      foreach (flow_commands[f]) flow_commands[f].delete();
      foreach (read_queue[f]) read_queue[f].delete();
      read_current = null;
      write_commands.delete();
      write_beats.delete();
      write_current = null;
      write_beat_index = 0;
      write_discard = 0;
      foreach (write_out[n]) write_out[n] = null;
    endfunction

    function int saturate16(int value);
      return (value > 65535) ? 65535 : value;
    endfunction

    // affinity entry as the balancer sees it
    function logic [31:0] affinity_entry(int tenant);
      if (affinity_valid[tenant]) return affinity[tenant];
      return {spill_thresh, 4'b1111, 1'(tenant & 1), 1'b1, 1'b0, 1'b0};
    endfunction

    // command intake

    function dsb_command accept_command(logic [127:0] word, realtime when);
      dsb_command c;
      c = new(word);
      c.index = commands.size();
      c.accept_time = when;
      commands.push_back(c);
      if (c.drop != DROP_NONE) begin
        cnt_cmd_dropped++;
        if (c.write && c.length != 0) write_commands.push_back(c);
        return c;
      end
      c.cut(next_global);
      foreach (c.chunks[i]) begin
        dsb_chunk k;
        k = c.chunks[i];
        pending[{k.write, k.address}] = k;
        if (!k.write) read_queue[k.flow].push_back(k);
      end
      flow_commands[c.flow].push_back(c);
      if (c.write) write_commands.push_back(c);
      steer();
      return c;
    endfunction

    // write steering

    function void take_write_beat(logic [511:0] data, bit last);
      dsb_wr_beat b;
      b = new(data, last);
      write_beats.push_back(b);
      steer();
    endfunction

    function dsb_chunk write_chunk_of(dsb_command c, int beat, output int position_in_chunk);
      int base;
      base = 0;
      foreach (c.chunks[i]) begin
        if (beat < base + c.chunks[i].beats) begin
          position_in_chunk = beat - base;
          return c.chunks[i];
        end
        base += c.chunks[i].beats;
      end
      position_in_chunk = 0;
      return null;
    endfunction

    function void put_write_beat(dsb_command c, int beat, logic [511:0] data);
      dsb_chunk k;
      int position_in_chunk;
      k = write_chunk_of(c, beat, position_in_chunk);
      if (k == null) return;
      k.write_data[position_in_chunk] = data;
      k.write_known = position_in_chunk + 1;
    endfunction

    function void steer();
      forever begin
        dsb_wr_beat b;
        int beats;
        if (write_beats.size() == 0) return;
        if (write_discard) begin
          b = write_beats.pop_front();
          if (b.last) write_discard = 0;
          continue;
        end
        if (write_current == null) begin
          if (write_commands.size() == 0) return;
          write_current = write_commands.pop_front();
          write_beat_index = 0;
          if (write_current.drop != DROP_NONE) begin
            write_current = null;
            write_discard = 1;
            continue;
          end
        end
        b = write_beats.pop_front();
        beats = int'(write_current.length >> 6);
        put_write_beat(write_current, write_beat_index, b.data);
        if (b.last && write_beat_index < beats - 1) begin
          cnt_wr_tlast_early++;
          for (int i = write_beat_index + 1; i < beats; i++) put_write_beat(write_current, i, '0);
          write_current = null;
        end else if (write_beat_index == beats - 1) begin
          if (!b.last) begin
            cnt_wr_tlast_late++;
            write_discard = 1;
          end
          write_current = null;
        end else begin
          write_beat_index++;
        end
      end
    endfunction

    // link requests

    // The first request of a command fixes its link. A flow keeps its link while
    // any earlier command of the flow is still outstanding at that moment.
    function void place_command(dsb_command c, int link, realtime when);
      dsb_command earlier_commands[$];
      c.link = link;
      if (c.required_link >= 0 && c.required_link != link)
        fail($sformatf("flow %0d command %0d went to link %0d, but a later command placed while it was outstanding went to link %0d",
                       c.flow, c.index, link, c.required_link));
      earlier_commands = flow_commands[c.flow];
      foreach (earlier_commands[i]) begin
        dsb_command p;
        p = earlier_commands[i];
        if (p.index >= c.index) break;
        if (p.finished_before(when)) continue;
        if (p.link >= 0 && p.link != link)
          fail($sformatf("flow %0d moved from link %0d to link %0d while command %0d was outstanding",
                         c.flow, p.link, link, p.index));
        if (p.link < 0) p.required_link = link;
      end
    endfunction

    function dsb_chunk find_request(int link, bit write, logic [67:0] header, realtime when);
      dsb_chunk k;
      logic [63:0] address;
      int beats;
      address = {header[57:0], 6'd0};
      beats = int'(header[60:58]) + 1;
      if (header[67] !== write) begin
        fail($sformatf("link %0d header %h: write bit %b on a %s request", link, header, header[67],
                       write ? "write" : "read"));
        return null;
      end
      if (!pending.exists({write, address})) begin
        fail($sformatf("link %0d: unexpected %s request, header %h (address %h, %0d beats)", link,
                       write ? "write" : "read", header, address, beats));
        return null;
      end
      k = pending[{write, address}];
      pending.delete({write, address});
      if (k.beats != beats)
        fail($sformatf("link %0d: request at %h has %0d beats, expected %0d", link, address, beats, k.beats));
      if (k.global_index <= last_global_on_link[link])
        fail($sformatf("link %0d: request at %h (chunk %0d) after chunk %0d, out of emission order", link,
                       address, k.global_index, last_global_on_link[link]));
      last_global_on_link[link] = k.global_index;
      begin
        dsb_command c;
        c = commands[k.command_index];
        if (k.index == 0) place_command(c, link, when);
        else if (c.link != link)
          fail($sformatf("link %0d: chunk %0d of command %0d, whose first chunk went to link %0d", link,
                         k.index, c.index, c.link));
        for (int i = 0; i < k.index; i++) begin
          if (!c.chunks[i].requested)
            fail($sformatf("link %0d: chunk %0d of command %0d before chunk %0d", link, k.index, c.index, i));
        end
      end
      k.link = link;
      k.requested = 1;
      k.request_time = when;
      return k;
    endfunction

    function dsb_chunk read_request(int link, logic [67:0] header, realtime when);
      dsb_chunk k;
      k = find_request(link, 0, header, when);
      if (k == null) return null;
      if (header[66:61] === 6'bx) fail($sformatf("link %0d: read tag unknown", link));
      k.tag = int'(header[66:61]);
      return k;
    endfunction

    // one write beat leaving a link
    function void write_request_beat(int link, logic [67:0] header, logic [511:0] data, bit last,
                                     realtime when);
      dsb_chunk k;
      if (write_out[link] == null) begin
        if (header[66:61] !== 6'd0)
          fail($sformatf("link %0d: write header %h carries tag %0d", link, header, header[66:61]));
        k = find_request(link, 1, header, when);
        if (k == null) return;
        write_out[link] = k;
        k.write_beats_out = 0;
      end
      k = write_out[link];
      if (header !== {1'b1, 6'd0, 3'(k.beats - 1), k.address[63:6]})
        fail($sformatf("link %0d: write header changed to %h inside the request at %h", link, header, k.address));
      if (k.write_beats_out >= k.write_known)
        fail($sformatf("link %0d: write beat %0d at %h left before its transport beat was taken", link,
                       k.write_beats_out, k.address));
      else if (data !== k.write_data[k.write_beats_out])
        fail($sformatf("link %0d: write beat %0d at %h data %s, expected %s", link, k.write_beats_out,
                       k.address, hex512(data), hex512(k.write_data[k.write_beats_out])));
      if (last !== (k.write_beats_out == k.beats - 1))
        fail($sformatf("link %0d: write beat %0d of %0d at %h has last = %b", link, k.write_beats_out,
                       k.beats, k.address, last));
      k.write_beats_out++;
      if (k.write_beats_out == k.beats || last === 1'b1) begin
        k.done = 1;
        k.done_time = when;
        write_out[link] = null;
      end
    endfunction

    // completions, as sent by the bench's link model

    // One completion beat taken at a link, which returns 1 when it closes the tag.
    function bit completion_beat(dsb_chunk k, int beat, logic [511:0] data, bit error, bit last,
                                 longint cycle);
      bit closing;
      closing = 0;
      if (error) begin
        k.error = 1;
        closing = 1;
      end else begin
        if (beat < k.beats) begin
          k.read_data[beat] = data;
          k.written[beat] = 1;
        end
        k.cpl_beats++;
        if (last) begin
          closing = 1;
          if (k.cpl_beats != k.beats) k.error = 1;
        end
      end
      if (closing) begin
        if (k.error) cnt_cpl_err++;
        k.done = 1;
        k.done_time = $realtime;
        k.last_cpl_cycle = cycle;
      end
      return closing;
    endfunction

    // transport read beats

    function void read_beat(logic [511:0] data, logic [7:0] tid, bit last, bit user, longint cycle,
                            bit measure_latency);
      dsb_chunk k;
      int beat;
      if (read_current != null) begin
        k = read_current;
        if (tid !== k.flow)
          fail($sformatf("trn_rd: beat of flow %0d inside chunk %h of flow %0d", tid, k.address, k.flow));
      end else begin
        if ($isunknown(tid)) begin
          fail("trn_rd: tid unknown");
          return;
        end
        if (read_queue[tid].size() == 0) begin
          fail($sformatf("trn_rd: beat of flow %0d with nothing expected, data %s", tid, hex512(data)));
          return;
        end
        k = read_queue[tid][0];
        if (!k.done)
          fail($sformatf("trn_rd: chunk %h of flow %0d released before its completion closed", k.address, tid));
        if (measure_latency && k.done && !k.latency_measured) begin
          int latency;
          latency = int'(cycle - k.last_cpl_cycle);
          k.latency_measured = 1;
          latency_count++;
          if (latency > latency_max) latency_max = latency;
        end
        read_current = k;
      end
      beat = k.beats_out;
      if (beat == 0) begin
        k.first_out_cycle = cycle;
        k.first_out_time = $realtime;
      end
      if (user !== k.error)
        fail($sformatf("trn_rd: flow %0d chunk %h beat %0d tuser %b, expected %b", k.flow, k.address, beat,
                       user, k.error));
      if (last !== (k.last && beat == k.beats - 1))
        fail($sformatf("trn_rd: flow %0d chunk %h beat %0d tlast %b, expected %b", k.flow, k.address, beat,
                       last, k.last && beat == k.beats - 1));
      if (k.written[beat] && data !== k.read_data[beat])
        fail($sformatf("trn_rd: flow %0d chunk %h beat %0d data %s, expected %s", k.flow, k.address, beat,
                       hex512(data), hex512(k.read_data[beat])));
      k.beats_out++;
      if (k.beats_out == k.beats) begin
        void'(read_queue[k.flow].pop_front());
        read_current = null;
      end
    endfunction

    // read beats requested at a link and not yet out on the transport
    function int read_backlog();
      int beats;
      beats = 0;
      foreach (read_queue[f]) begin
        for (int i = 0; i < read_queue[f].size(); i++) begin
          if (read_queue[f][i].requested) beats += read_queue[f][i].beats - read_queue[f][i].beats_out;
        end
      end
      return beats;
    endfunction

    // The oldest chunk that is complete and at its flow's head, or null.
    function dsb_chunk oldest_ready_head();
      dsb_chunk oldest;
      oldest = null;
      foreach (read_queue[f]) begin
        if (read_queue[f].size() != 0) begin
          dsb_chunk k;
          k = read_queue[f][0];
          if (k.done && k.beats_out == 0) begin
            if (oldest == null) oldest = k;
            else if (k.last_cpl_cycle < oldest.last_cpl_cycle) oldest = k;
          end
        end
      end
      return oldest;
    endfunction

    // idle when every chunk has left the block
    function bit idle();
      if (pending.size() != 0) return 0;
      if (read_current != null) return 0;
      foreach (read_queue[f]) if (read_queue[f].size() != 0) return 0;
      foreach (write_out[n]) if (write_out[n] != null) return 0;
      if (write_current != null) return 0;
      foreach (write_commands[i]) if (write_commands[i].drop == DROP_NONE) return 0;
      return 1;
    endfunction

    function string describe_pending();
      string s;
      int shown;
      s = "";
      shown = 0;
      foreach (pending[key]) begin
        if (shown < 4) s = {s, $sformatf(" request %s %h;", key[64] ? "write" : "read", key[63:0])};
        shown++;
      end
      foreach (read_queue[f]) begin
        if (read_queue[f].size() != 0 && shown < 8) begin
          s = {s, $sformatf(" flow %0d release of %h (%0d of %0d beats out);", f, read_queue[f][0].address,
                            read_queue[f][0].beats_out, read_queue[f][0].beats)};
          shown++;
        end
      end
      if (write_current != null) s = {s, $sformatf(" write data of command %0d;", write_current.index)};
      return s;
    endfunction

    // balancer

    // load of each link as the balancer should see it when the bench knows it
    function int choose_link(int tenant, int load[LINKS]);
      logic [31:0] entry;
      logic [23:0] threshold;
      logic [3:0] enabled;
      int home;
      int far;
      int pick;
      entry = affinity_entry(tenant);
      threshold = entry[31:8];
      enabled = (entry[7:4] == 0) ? 4'b1111 : entry[7:4];
      home = entry[3];
      far = 1 - home;
      pick = pair_choice(home, entry[1], enabled, load, 1, threshold);
      if (pick >= 0) return pick;
      if (entry[2]) begin
        pick = pair_choice(far, entry[0], enabled, load, 0, threshold);
        if (pick >= 0) return pick;
      end
      pick = -1;
      for (int n = 0; n < LINKS; n++) begin
        if (enabled[n] && (pick < 0 || load[n] < load[pick])) pick = n;
      end
      return pick;
    endfunction

    function int pair_choice(int socket, bit tie, logic [3:0] enabled, int load[LINKS], bit limit,
                             logic [23:0] threshold);
      int a;
      int b;
      bit ok_a;
      bit ok_b;
      a = 2 * socket + int'(tie);
      b = 2 * socket + 1 - int'(tie);
      ok_a = enabled[a] && (!limit || load[a] <= int'(threshold));
      ok_b = enabled[b] && (!limit || load[b] <= int'(threshold));
      if (ok_a && ok_b) return (load[b] < load[a]) ? b : a;
      if (ok_a) return a;
      if (ok_b) return b;
      return -1;
    endfunction

    // registers

    function bit register_exists(logic [11:0] address);
      if (address <= 12'h1ff) return 1;
      if (address >= 12'h200 && address <= 12'h205) return 1;
      if (address >= 12'h210 && address <= 12'h217) return 1;
      if (address >= 12'h220 && address <= 12'h227) return 1;
      return 0;
    endfunction

    function bit register_writable(logic [11:0] address);
      if (address <= 12'h0ff) return 1;
      if (address >= 12'h200 && address <= 12'h205) return 1;
      return 0;
    endfunction

    function void register_write(logic [11:0] address, logic [39:0] data);
      if (address <= 12'h0ff) begin
        affinity[address[7:0]] = data[31:0];
        affinity_valid[address[7:0]] = 1;
      end else if (address >= 12'h200 && address <= 12'h203) begin
        link_weight[address[1:0]] = data[7:0];
      end else if (address == REG_LAT_WEIGHT) begin
        lat_weight = data[7:0];
      end else if (address == REG_SPILL_THRESH) begin
        spill_thresh = data[23:0];
      end
    endfunction

    // flow state from the links the flow's commands took
    function logic [39:0] flow_state(int flow);
      int link;
      int seq;
      int chunks;
      int moves;
      bit valid;
      dsb_command list[$];
      valid = 0;
      link = 0;
      seq = 0;
      chunks = 0;
      moves = 0;
      list = flow_commands[flow];
      foreach (list[i]) begin
        dsb_command c;
        c = list[i];
        if (valid && c.link != link && moves < 255) moves++;
        link = c.link;
        valid = 1;
        seq = (seq + c.read_chunks) % 256;
        chunks = (chunks + c.chunks.size()) % 65536;
      end
      return {6'd0, 2'(link), 8'(seq), 16'(chunks), 8'(moves)};
    endfunction

    // Exact expected value, or 0 in known for the measured registers.
    function logic [39:0] register_value(logic [11:0] address, output bit known);
      known = 1;
      if (address <= 12'h0ff) return {8'd0, affinity_entry(address[7:0])};
      if (address <= 12'h1ff) return flow_state(address[7:0]);
      if (address >= 12'h200 && address <= 12'h203) return {32'd0, link_weight[address[1:0]]};
      if (address == REG_LAT_WEIGHT) return {32'd0, lat_weight};
      if (address == REG_SPILL_THRESH) return {16'd0, spill_thresh};
      if (address == REG_CNT_CMD_DROPPED) return 40'(saturate16(cnt_cmd_dropped));
      if (address == REG_CNT_WR_TLAST_EARLY) return 40'(saturate16(cnt_wr_tlast_early));
      if (address == REG_CNT_WR_TLAST_LATE) return 40'(saturate16(cnt_wr_tlast_late));
      if (address == REG_CNT_CPL_ERR) return 40'(saturate16(cnt_cpl_err));
      if (address >= 12'h214 && address <= 12'h217) return 40'(saturate16(cnt_cpl_unknown[address[1:0]]));
      known = 0;
      return '0;
    endfunction
  endclass

  // Bounds on one link's latency average, from the bench's own view of each
  // read's time at the link.
  class dsb_latency_bounds;
    int low_acc;
    int high_acc;

    function new();
      low_acc = 0;
      high_acc = 0;
    endfunction

    static function int step(int acc, int sample);
      int next;
      if (sample > 1023) sample = 1023;
      if (sample < 0) sample = 0;
      next = acc - (acc >> 3) + sample;
      return next;
    endfunction

    static function int decay(int acc);
      int d;
      d = acc >> 3;
      if (d == 0 && acc != 0) d = 1;
      return acc - d;
    endfunction

    // A read may wait in the link queue behind a write before the block
    // stamps it, so the upper bound allows two units.
    function void sample(int link_cycles);
      low_acc = step(low_acc, link_cycles / 8 - 1);
      high_acc = step(high_acc, (link_cycles + 7) / 8 + 2);
    endfunction

    function void idle(int link_cycles);
      int steps_low;
      int steps_high;
      steps_low = link_cycles / 256 - 1;
      steps_high = link_cycles / 256 + 1;
      for (int i = 0; i < steps_high; i++) low_acc = decay(low_acc);
      for (int i = 0; i < steps_low; i++) high_acc = decay(high_acc);
    endfunction

    function int low();
      return low_acc >> 3;
    endfunction

    function int high();
      return high_acc >> 3;
    endfunction
  endclass

endpackage
