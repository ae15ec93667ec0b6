// Host-side models for the bench: random numbers and the link controller model
package dsb_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import dsb_ref_pkg::*;

  // Own generator, so that a run repeats in every simulator and its state is
  // set explicitly at time zero.
  longint unsigned random_state = 64'h9e3779b97f4a7c15;

  function automatic void random_seed(longint unsigned seed);
    random_state = mix64(seed ^ 64'h2545f4914f6cdd1d);
    if (random_state == 0) random_state = 64'h1;
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    if (percent >= 100) return 1;
    if (percent <= 0) return 0;
    return (random32() % 100) < percent;
  endfunction

  // one read tag's completion as the host returns it
  class dsb_cpl_job;
    dsb_chunk chunk;
    int tag;
    int next_beat;
    int total_beats;
    longint start_link_cycle;
    longint request_link_cycle;
    cpl_fault_e fault;
    int fault_beat;
    int fault_last;
    bit stray;
    bit stray_last;
    bit stray_error;

    function new();
      chunk = null;
      tag = 0;
      next_beat = 0;
      total_beats = 0;
      start_link_cycle = 0;
      request_link_cycle = 0;
      fault = CPL_NORMAL;
      fault_beat = 0;
      fault_last = -1;
      stray = 0;
      stray_last = 0;
      stray_error = 0;
    endfunction
  endclass

  class dsb_link_model;
    int id;
    dsb_reference model;

    // behaviour
    int req_ready_percent;
    bit req_ready_toggle;
    int cpl_valid_percent;
    int latency_min;
    int latency_max;
    bit interleave;
    bit reverse;
    bit hold;

    // faults to apply to the next read request at an address
    cpl_fault_e fault_plan[logic [63:0]];
    int fault_beat_plan[logic [63:0]];
    int fault_extra_plan[logic [63:0]];
    int fault_last_plan[logic [63:0]];

    // completion delay in clk_link cycles for the next read request at an
    // address, and addresses answered while the others are held
    int latency_plan[logic [63:0]];
    bit hold_pass[logic [63:0]];

    // reads held until the read at another address has closed, and then for
    // a number of clk_link cycles
    logic [63:0] wait_for[logic [63:0]];
    int wait_cycles[logic [63:0]];
    longint pass_from[logic [63:0]];

    // state
    dsb_cpl_job jobs[$];
    dsb_cpl_job strays[$];
    int stray_beats;
    bit tag_busy[64];
    int tags_in_use;

    // When the block has surely freed a closed tag: by the next completion
    // beat it takes, since its pin register takes a beat only once the one
    // before has been handled, or by the first trn_rd beat of the closed
    // chunk. A read request was allocated after its command was accepted
    // and after the request beat two before it left, since the request
    // buffer has two entries.
    bit free_known[64];
    realtime free_by[64];
    dsb_chunk closed_chunk[64];
    int closes_unbounded[$];
    realtime beat_before_last;
    realtime last_beat;
    int issued_tags[$];
    longint idle_since;
    dsb_latency_bounds latency;
    int beats_taken;
    int closes;
    longint last_close_edge;

    // read closes that overtook an earlier read still open
    int overtakes_in_flow;
    int overtakes_across_links;

    // values presented to the block
    bit req_ready;
    bit cpl_valid;
    logic [5:0] cpl_tag;
    logic [511:0] cpl_data;
    bit cpl_last;
    bit cpl_err;
    dsb_cpl_job cpl_job;
    int cpl_beat;

    // last sample of the request port
    bit write_open;
    bit previous_valid;
    bit previous_taken;
    logic [67:0] previous_header;
    logic [511:0] previous_data;
    bit previous_last;

    function new(int link, dsb_reference reference);
      id = link;
      model = reference;
      req_ready_percent = 100;
      req_ready_toggle = 0;
      cpl_valid_percent = 100;
      latency_min = 4;
      latency_max = 4;
      interleave = 0;
      reverse = 0;
      hold = 0;
      latency = new();
      beats_taken = 0;
      closes = 0;
      last_close_edge = 0;
      overtakes_in_flow = 0;
      overtakes_across_links = 0;
      reset(0);
    endfunction

    // The controller is reset with rst_n and forgets every request it took.
    function void reset(longint link_cycle);
      jobs.delete();
      strays.delete();
      stray_beats = 0;
      foreach (tag_busy[t]) begin
        tag_busy[t] = 0;
        free_known[t] = 1;
        free_by[t] = $realtime;
        closed_chunk[t] = null;
      end
      closes_unbounded.delete();
      beat_before_last = $realtime;
      last_beat = $realtime;
      issued_tags.delete();
      tags_in_use = 0;
      idle_since = link_cycle;
      latency = new();
      req_ready = 0;
      cpl_valid = 0;
      cpl_tag = '0;
      cpl_data = '0;
      cpl_last = 0;
      cpl_err = 0;
      cpl_job = null;
      cpl_beat = 0;
      write_open = 0;
      previous_valid = 0;
      previous_taken = 0;
      previous_header = '0;
      previous_data = '0;
      previous_last = 0;
    endfunction

    // An error beat carries cpl_last at random unless error_last is 0 or 1.
    function void plan_fault(logic [63:0] address, cpl_fault_e fault, int beat, int extra = 0,
                             int error_last = -1);
      fault_plan[address] = fault;
      fault_beat_plan[address] = beat;
      fault_extra_plan[address] = extra;
      fault_last_plan[address] = error_last;
    endfunction

    function void wait_for_close(logic [63:0] address, logic [63:0] other, int cycles);
      wait_for[address] = other;
      wait_cycles[address] = cycles;
    endfunction

    function void add_stray(int tag, bit last, bit error);
      dsb_cpl_job j;
      j = new();
      j.stray = 1;
      j.tag = tag;
      j.stray_last = last;
      j.stray_error = error;
      strays.push_back(j);
    endfunction

    function int outstanding_read_beats();
      int sum;
      sum = 0;
      foreach (jobs[i]) if (!jobs[i].stray) sum += jobs[i].chunk.beats;
      return sum;
    endfunction

    function bit busy();
      return jobs.size() != 0 || strays.size() != 0 || stray_beats != 0 || cpl_valid || write_open;
    endfunction

    // One clk_link edge: take what transfers at it and choose the next inputs.
    function void link_edge(logic req_valid, logic [67:0] req_header, logic [511:0] req_data,
                            logic req_last, logic cpl_ready, longint core_edge, bit after_reset,
                            bit running);
      longint link_cycle;
      bit taken;
      link_cycle = core_edge / 2;
      if (!running) after_reset = 1;

      // request port rules
      if (running && req_valid !== 1'b0 && req_valid !== 1'b1)
        model.fail($sformatf("link %0d: req_valid unknown", id));
      if (!after_reset && previous_valid && !previous_taken) begin
        if (req_valid !== 1'b1)
          model.fail($sformatf("link %0d: req_valid fell before the request at %h was taken", id,
                               {previous_header[57:0], 6'd0}));
        else if (req_header !== previous_header || req_data !== previous_data || req_last !== previous_last)
          model.fail($sformatf("link %0d: request changed while waiting, header %h then %h", id,
                               previous_header, req_header));
      end
      if (!after_reset && write_open && req_ready && req_valid !== 1'b1)
        model.fail($sformatf("link %0d: gap inside a write request with req_ready high", id));
      if (running && req_valid === 1'b1 && req_header[67] === 1'b0 && !(previous_valid && !previous_taken) &&
          tag_busy[req_header[66:61]])
        model.fail($sformatf("link %0d: read request with tag %0d while the tag awaits its completion", id,
                             req_header[66:61]));

      taken = (req_valid === 1'b1) && req_ready && running;
      if (taken) begin
        request_taken(req_header, req_data, req_last, link_cycle, core_edge);
        beat_before_last = last_beat;
        last_beat = $realtime;
      end
      previous_valid = (req_valid === 1'b1);
      previous_taken = taken;
      previous_header = req_header;
      previous_data = req_data;
      previous_last = req_last;

      // completion port
      if (running && cpl_ready !== 1'b0 && cpl_ready !== 1'b1)
        model.fail($sformatf("link %0d: cpl_ready unknown", id));
      if (cpl_valid && cpl_ready === 1'b1 && running) begin
        completion_taken(link_cycle, core_edge);
        cpl_valid = 0;
        cpl_job = null;
      end

      // next inputs
      if (req_ready_toggle) req_ready = !req_ready;
      else req_ready = random_chance(req_ready_percent);
      if (!cpl_valid) next_completion(link_cycle);
    endfunction

    function void request_taken(logic [67:0] header, logic [511:0] data, logic last, longint link_cycle,
                                longint core_edge);
      dsb_chunk k;
      if (header[67] === 1'b1) begin
        model.write_request_beat(id, header, data, last, $realtime);
        write_open = (last !== 1'b1);
        beats_taken++;
        return;
      end
      if (header[67] !== 1'b0) begin
        model.fail($sformatf("link %0d: request header unknown %h", id, header));
        return;
      end
      beats_taken++;
      if (last !== 1'b1) model.fail($sformatf("link %0d: read request without req_last", id));
      if (data !== '0) model.fail($sformatf("link %0d: read request with nonzero data", id));
      k = model.read_request(id, header, $realtime);
      if (k == null) return;
      if (tag_busy[k.tag]) begin
        model.fail($sformatf("link %0d: read tag %0d reused while in use", id, k.tag));
      end else begin
        realtime allocated_after;
        allocated_after = model.commands[k.command_index].accept_time;
        if (beat_before_last > allocated_after) allocated_after = beat_before_last;
        for (int t = 0; t < k.tag; t++) begin
          if (!tag_busy[t] && freed_by(t, allocated_after)) begin
            model.fail($sformatf("link %0d: read tag %0d taken while tag %0d was free", id, k.tag, t));
            break;
          end
        end
      end
      issued_tags.push_back(k.tag);
      if (tags_in_use == 0) latency.idle(int'(link_cycle - idle_since));
      tag_busy[k.tag] = 1;
      tags_in_use++;
      begin
        dsb_cpl_job j;
        logic [63:0] a;
        j = new();
        j.chunk = k;
        j.tag = k.tag;
        j.total_beats = k.beats;
        j.request_link_cycle = link_cycle;
        j.start_link_cycle = link_cycle + random_range(latency_min, latency_max);
        a = k.address;
        if (latency_plan.exists(a)) begin
          j.start_link_cycle = link_cycle + latency_plan[a];
          latency_plan.delete(a);
        end
        if (fault_plan.exists(a)) begin
          j.fault = fault_plan[a];
          j.fault_beat = fault_beat_plan[a];
          if (j.fault == CPL_SHORT) j.total_beats = fault_beat_plan[a] + 1;
          if (j.fault == CPL_LONG) j.total_beats = k.beats + fault_extra_plan[a];
          if (j.fault == CPL_ERR_BEAT) j.total_beats = fault_beat_plan[a] + 1;
          if (fault_last_plan.exists(a)) j.fault_last = fault_last_plan[a];
          fault_plan.delete(a);
          fault_last_plan.delete(a);
        end
        jobs.push_back(j);
      end
    endfunction

    function bit freed_by(int tag, realtime when);
      if (free_known[tag] && free_by[tag] <= when) return 1;
      if (closed_chunk[tag] != null && closed_chunk[tag].first_out_time >= 0.0 &&
          closed_chunk[tag].first_out_time <= when)
        return 1;
      return 0;
    endfunction

    function void completion_taken(longint link_cycle, longint core_edge);
      dsb_cpl_job j;
      bit closing;
      j = cpl_job;
      beats_taken++;
      foreach (closes_unbounded[i]) begin
        free_known[closes_unbounded[i]] = 1;
        free_by[closes_unbounded[i]] = $realtime;
      end
      closes_unbounded.delete();
      if (j.stray) begin
        model.cnt_cpl_unknown[id]++;
        return;
      end
      closing = model.completion_beat(j.chunk, cpl_beat, cpl_data, cpl_err, cpl_last, core_edge);
      if (closing) begin
        this.closes++;
        last_close_edge = core_edge;
        tag_busy[j.tag] = 0;
        free_known[j.tag] = 0;
        closed_chunk[j.tag] = j.chunk;
        closes_unbounded.push_back(j.tag);
        tags_in_use--;
        count_overtakes(j.chunk);
        foreach (wait_for[a]) if (wait_for[a] == j.chunk.address) pass_from[a] = link_cycle + wait_cycles[a];
        if (wait_for.exists(j.chunk.address)) begin
          wait_for.delete(j.chunk.address);
          pass_from.delete(j.chunk.address);
        end
        latency.sample(int'(link_cycle - j.request_link_cycle));
        if (tags_in_use == 0) idle_since = link_cycle;
        foreach (jobs[i]) begin
          if (jobs[i] == j) begin
            jobs.delete(i);
            break;
          end
        end
      end
    endfunction

    // An earlier chunk of the flow still open means the reorder buffer must
    // hold this one back. An older read still open on another link means the
    // links' completions crossed.
    function void count_overtakes(dsb_chunk k);
      bit crossed;
      foreach (model.read_queue[k.flow][i]) begin
        dsb_chunk earlier;
        earlier = model.read_queue[k.flow][i];
        if (earlier == k) break;
        if (!earlier.done) begin
          overtakes_in_flow++;
          break;
        end
      end
      crossed = 0;
      foreach (model.read_queue[f]) begin
        foreach (model.read_queue[f][i]) begin
          dsb_chunk other;
          other = model.read_queue[f][i];
          if (other.link != id && other.link >= 0 && other.requested && !other.done &&
              other.request_time < k.request_time) begin
            crossed = 1;
            break;
          end
        end
        if (crossed) break;
      end
      if (crossed) overtakes_across_links++;
    endfunction

    function void next_completion(longint link_cycle);
      dsb_cpl_job j;
      int choice;
      int eligible[$];
      if (!random_chance(cpl_valid_percent)) return;
      // a long stream of unknown tags, for a run with no read in flight
      if (strays.size() == 0 && stray_beats != 0) begin
        stray_beats--;
        add_stray(stray_beats % 64, 1'(stray_beats % 2), stray_beats % 8 == 3);
      end
      if (strays.size() != 0) begin
        j = strays.pop_front();
        cpl_job = j;
        cpl_valid = 1;
        cpl_tag = 6'(j.tag);
        cpl_data = beat_data({56'd0, 8'(j.tag)}, KIND_JUNK);
        cpl_last = j.stray_last;
        cpl_err = j.stray_error;
        cpl_beat = 0;
        return;
      end
      foreach (jobs[i]) begin
        if (jobs[i].start_link_cycle > link_cycle) continue;
        if (hold && !hold_pass.exists(jobs[i].chunk.address)) continue;
        if (wait_for.exists(jobs[i].chunk.address) &&
            !(pass_from.exists(jobs[i].chunk.address) && link_cycle >= pass_from[jobs[i].chunk.address]))
          continue;
        eligible.push_back(i);
      end
      if (eligible.size() == 0) return;
      if (interleave) choice = eligible[random_range(0, eligible.size() - 1)];
      else if (reverse) choice = eligible[eligible.size() - 1];
      else begin
        // finish a started tag before opening another
        choice = eligible[0];
        foreach (eligible[i]) begin
          if (jobs[eligible[i]].next_beat != 0) begin
            choice = eligible[i];
            break;
          end
        end
      end
      j = jobs[choice];
      cpl_job = j;
      cpl_valid = 1;
      cpl_tag = 6'(j.tag);
      cpl_beat = j.next_beat;
      cpl_data = beat_data(j.chunk.address + 64'(64 * j.next_beat), KIND_READ);
      cpl_err = 0;
      cpl_last = (j.next_beat == j.total_beats - 1);
      if (j.fault == CPL_ERR_BEAT && j.next_beat == j.fault_beat) begin
        cpl_err = 1;
        cpl_data = beat_data(j.chunk.address, KIND_JUNK);
        cpl_last = random_chance(50);
        if (j.fault_last >= 0) cpl_last = 1'(j.fault_last);
      end
      j.next_beat++;
    endfunction
  endclass

endpackage
