`timescale 1ns/1ps

package lro_scoreboard_pkg;

  import lro_tb_pkg::*;

  class write_burst;
    int master;
    int id;
    longint unsigned address;
    int beats;
    int size;
    int burst;
    logic [511:0] data [$];
    logic [63:0] strobe [$];
    realtime started;
    realtime answered = -1;
    int response;
    int credit_range [$];
    int credit_count [$];
    int header_port;
    int header_slot;
    bit record;
  endclass

  class expected_range;
    int flow;
    bit optional;
    int length;
    int unsigned seq;
    longint unsigned address;
    bit credited [];
    int credited_count;
    int acked_count;
    realtime last_ack;
  endclass

  class expected_record;
    logic [255:0] value;
    logic [255:0] mask;
    int kind;
    bit optional;
    int unsigned uid;
    int ranges_before;
    int group;
    int not_before;
    bit matched;
    bit timed;
    bit flow_order;
  endclass

  class header_slot;
    byte unsigned data [256];
    bit written [256];
    int pending;
    realtime last_ack;
    bit recorded;
    int index;
  endclass

  class memory_line;
    int unsigned seq [64];
    int generation [64];
    bit valid [64];
  endclass

  class scoreboard;
    expected_range ranges [PORTS][$];
    expected_record records [PORTS][$];
    int record_next [PORTS];
    // Error responses of record writes that no record has reported yet, and those that
    // a record with its error bit set may have reported. The engine reports a record's
    // own error in the first record of the port that it takes after the response, which
    // can be one of the few records already on their way to hm_.
    realtime carry_open [PORTS][$];
    int carry_passed [PORTS][$];
    realtime carry_maybe [PORTS][$];
    int maybe_passed [PORTS][$];
    int range_low [PORTS];
    int range_checked [PORTS];
    int cpl_count [PORTS];
    longint unsigned hdr_base [PORTS];
    longint unsigned cpl_base [PORTS];
    int hdr_size [PORTS];
    int cpl_size [PORTS];
    int hdr_cons [PORTS];
    int cpl_cons [PORTS];
    header_slot slots [PORTS][int];
    memory_line memory [longint unsigned];
    int generation [PORTS][FLOWS][2];
    int payload_bytes [PORTS];
    int writes;
    int error_responses;

    function new();
      for (int port = 0; port < PORTS; port++) begin
        record_next[port] = 0;
        range_low[port] = 0;
        range_checked[port] = 0;
        payload_bytes[port] = 0;
        for (int flow = 0; flow < FLOWS; flow++) begin
          generation[port][flow][0] = 0;
          generation[port][flow][1] = 0;
        end
      end
      writes = 0;
      error_responses = 0;
      core_reset();
    endfunction

    function void core_reset();
      for (int port = 0; port < PORTS; port++) begin
        cpl_count[port] = 0;
        hdr_base[port] = 0;
        cpl_base[port] = 0;
        hdr_size[port] = 8;
        cpl_size[port] = 8;
        hdr_cons[port] = 0;
        cpl_cons[port] = 0;
        carry_open[port].delete();
        carry_passed[port].delete();
        carry_maybe[port].delete();
        maybe_passed[port].delete();
        slots[port].delete();
      end
    endfunction

    function void load();
      int line;
      int count;
      for (int port = 0; port < PORTS; port++) begin
        line = line_field(HEAD_PORTS + port, 3);
        count = line_field(HEAD_PORTS + port, 2);
        for (int index = 0; index < count; index++) begin
          expected_record record;
          logic [127:0] meta;
          record = new();
          record.value = {case_memory[line + 1], case_memory[line]};
          record.mask = {case_memory[line + 3], case_memory[line + 2]};
          meta = case_memory[line + 4];
          record.kind = int'(meta[127:120]);
          record.optional = meta[112];
          record.group = int'(meta[111:96]);
          record.uid = meta[95:64];
          record.ranges_before = int'(meta[63:32]);
          record.not_before = int'(meta[31:0]);
          record.matched = 0;
          record.timed = meta[113];
          record.flow_order = meta[114];
          records[port].push_back(record);
          line += 5;
        end
        line = line_field(HEAD_PORTS + port, 1);
        count = line_field(HEAD_PORTS + port, 0);
        for (int index = 0; index < count; index++) begin
          expected_range entry;
          logic [127:0] value;
          entry = new();
          value = case_memory[line + index];
          entry.flow = int'(value[127:120]);
          entry.optional = value[112];
          entry.length = int'(value[111:96]);
          entry.seq = value[95:64];
          entry.address = value[63:0];
          entry.credited_count = 0;
          entry.acked_count = 0;
          entry.last_ack = 0;
          ranges[port].push_back(entry);
        end
      end
    endfunction

    // configuration follows the host's ring writes to the top
    function void ring_write(int node, int address, int unsigned data);
      int port;
      int register;
      if (node != 0 || address < 'h20 || address >= 'hA0) return;
      port = (address - 'h20) / 16;
      register = (address - 'h20) % 16;
      case (register)
        2: hdr_base[port] = {hdr_base[port][63:32], data & 32'hFFFFFF00};
        3: hdr_base[port] = {data, hdr_base[port][31:0]};
        4: hdr_size[port] = data & 15;
        5: hdr_cons[port] = data & 16'hFFFF;
        6: cpl_base[port] = {cpl_base[port][63:32], data & 32'hFFFFFFE0};
        7: cpl_base[port] = {data, cpl_base[port][31:0]};
        8: cpl_size[port] = data & 15;
        9: cpl_cons[port] = data & 16'hFFFF;
        default: ;
      endcase
    endfunction

    // a flow command has been taken by its partition
    function void command_done(int port, int unsigned data);
      int flow;
      int op;
      flow = data & 'h7F;
      op = (data >> 8) & 3;
      if (flow >= FLOWS) return;
      if (op == 0) generation[port][flow][(data >> 12) & 1]++;
      if (op == 1) begin
        generation[port][flow][0]++;
        generation[port][flow][1]++;
      end
    endfunction

    function void write(write_burst burst);
      writes++;
      burst.credit_range.delete();
      burst.credit_count.delete();
      burst.header_slot = -1;
      if (burst.burst != 1)
        fail($sformatf("master %0d burst type %0d", burst.master, burst.burst));
      if (burst.master < 2) payload_write(burst);
      else host_write(burst);
    endfunction

    function void payload_write(write_burst burst);
      int port;
      int strobes;
      port = burst.id;
      if (port >= PORTS || (port % 4 < 2 ? 0 : 1) != burst.master) begin
        fail($sformatf("payload write on pm%0d with id %0d", burst.master, port));
        return;
      end
      if (burst.size != 6 || burst.beats > 2 || burst.address[5:0] != 0)
        fail($sformatf("pm%0d burst size %0d beats %0d address %h", burst.master, burst.size,
                       burst.beats, burst.address));
      if (burst.beats == 2 && burst.address[6] != 0)
        fail($sformatf("pm%0d burst crosses 128 bytes at %h", burst.master, burst.address));
      strobes = 0;
      for (int beat = 0; beat < burst.beats; beat++)
        for (int lane = 0; lane < 64; lane++)
          if (burst.strobe[beat][lane]) begin
            strobes++;
            credit_byte(port, burst.address + 64 * beat + lane, burst.data[beat][8 * lane +: 8],
                        burst);
          end
      if (strobes == 0)
        fail($sformatf("pm%0d burst at %h has no strobe", burst.master, burst.address));
      payload_bytes[port] += strobes;
      while (range_low[port] < ranges[port].size()) begin
        expected_range low = ranges[port][range_low[port]];
        if (low.credited_count == low.length) range_low[port]++;
        else if (low.optional && range_low[port] + 1 < ranges[port].size()) begin
          if (ranges[port][range_low[port] + 1].credited_count > 0) range_low[port]++;
          else break;
        end
        else break;
      end
    endfunction

    function void credit_byte(int port, longint unsigned address, byte unsigned value,
                              write_burst burst);
      int last;
      last = range_low[port] + 32;
      if (last > ranges[port].size()) last = ranges[port].size();
      for (int index = range_low[port]; index < last; index++) begin
        expected_range entry = ranges[port][index];
        longint unsigned offset;
        int position;
        int unsigned seq;
        if (address < entry.address || address >= entry.address + 65536) continue;
        offset = address - entry.address;
        position = int'((offset - entry.seq) & 'hFFFF);
        if (position >= entry.length) continue;
        if (entry.credited.size() == 0) begin
          entry.credited = new[entry.length];
          foreach (entry.credited[i]) entry.credited[i] = 0;
        end
        if (entry.credited[position]) continue;
        entry.credited[position] = 1;
        entry.credited_count++;
        seq = entry.seq + position;
        if (value != payload_byte(port, entry.flow, seq))
          fail($sformatf("port %0d flow %0d seq %h at %h: byte %h, expected %h", port,
                         entry.flow, seq, address, value, payload_byte(port, entry.flow, seq)));
        remember(port, entry.flow, address, seq);
        if (burst.credit_range.size() == 0) begin
          burst.credit_range.push_back(index);
          burst.credit_count.push_back(1);
        end
        else if (burst.credit_range[$] == index) burst.credit_count[$]++;
        else begin
          burst.credit_range.push_back(index);
          burst.credit_count.push_back(1);
        end
        return;
      end
      fail($sformatf("port %0d payload byte at %h is not expected (value %h)", port, address,
                     value));
    endfunction


    function void remember(int port, int flow, longint unsigned address, int unsigned seq);
      longint unsigned key;
      memory_line line;
      int lane;
      int half;
      key = (address >> 6) | (longint'(port) << 58);
      lane = int'(address & 63);
      half = (seq >> 15) & 1;
      if (!memory.exists(key)) begin
        line = new();
        foreach (line.valid[i]) line.valid[i] = 0;
        memory[key] = line;
      end
      line = memory[key];
      if (line.valid[lane] && line.seq[lane] != seq
          && line.generation[lane] == generation[port][flow][half])
        fail($sformatf("port %0d flow %0d address %h rewritten with seq %h over %h before its half was returned",
                       port, flow, address, seq, line.seq[lane]));
      line.valid[lane] = 1;
      line.seq[lane] = seq;
      line.generation[lane] = generation[port][flow][half];
    endfunction

    function void host_write(write_burst burst);
      int port;
      longint unsigned entries;
      port = burst.id;
      if (port >= PORTS) begin
        fail($sformatf("hm write with id %0d", port));
        return;
      end
      if (burst.size != 5 || burst.address[4:0] != 0)
        fail($sformatf("hm burst size %0d address %h", burst.size, burst.address));
      entries = longint'(1) << hdr_size[port];
      if (burst.address >= hdr_base[port] && burst.address < hdr_base[port] + 256 * entries) begin
        header_write(burst, port);
        return;
      end
      entries = longint'(1) << cpl_size[port];
      if (burst.address >= cpl_base[port] && burst.address < cpl_base[port] + 32 * entries) begin
        record_write(burst, port);
        return;
      end
      fail($sformatf("hm write of port %0d at %h is in neither ring", port, burst.address));
    endfunction

    function void header_write(write_burst burst, int port);
      longint unsigned offset;
      int slot_index;
      int start;
      header_slot slot;
      offset = burst.address - hdr_base[port];
      slot_index = int'(offset / 256);
      start = int'(offset % 256);
      if (burst.beats > 8 || start + 32 * burst.beats > 256)
        fail($sformatf("port %0d header burst of %0d beats at %h leaves its entry", port,
                       burst.beats, burst.address));
      if (slots[port].exists(slot_index)) begin
        slot = slots[port][slot_index];
        if (slot.recorded) begin
          if (16'(slot.index - hdr_cons[port]) < 16'h8000)
            fail($sformatf("port %0d header entry %0d overwritten before the host consumed it",
                           port, slot.index));
          slot = null;
        end
      end
      if (slot == null) begin
        slot = new();
        foreach (slot.written[i]) slot.written[i] = 0;
        slot.pending = 0;
        slot.last_ack = 0;
        slot.recorded = 0;
        slots[port][slot_index] = slot;
      end
      for (int beat = 0; beat < burst.beats; beat++)
        for (int lane = 0; lane < 32; lane++)
          if (burst.strobe[beat][lane]) begin
            slot.written[start + 32 * beat + lane] = 1;
            slot.data[start + 32 * beat + lane] = burst.data[beat][8 * lane +: 8];
          end
      slot.pending++;
      burst.header_port = port;
      burst.header_slot = slot_index;
    endfunction

    function automatic bit record_matches(logic [255:0] value, expected_record record, bit carried);
      logic [255:0] mask;
      mask = record.mask;
      if (carried && !record.value[3]) mask[3] = 0;
      return ((value ^ record.value) & mask) == 0;
    endfunction

    // Carried record errors: a set error bit that the model does not expect needs an
    // unreported record error answered before the record started, and a record error
    // must be reported by one of the port's next CARRY_RECORDS records that start after
    // its response. A record that shows its error bit may have reported every record
    // error answered before it started.
    localparam int CARRY_RECORDS = 5;

    function void carry_check(int port, bit seen, bit covered, realtime started, int index);
      int position;
      if (seen && !covered) begin
        bit found;
        found = 0;
        foreach (carry_open[port][i]) if (carry_open[port][i] < started) found = 1;
        foreach (carry_maybe[port][i]) if (carry_maybe[port][i] < started) found = 1;
        if (!found)
          fail($sformatf("port %0d record %0d reports an error that no write of its port had",
                         port, index));
      end
      position = 0;
      while (position < carry_maybe[port].size()) begin
        maybe_passed[port][position]++;
        if (maybe_passed[port][position] > CARRY_RECORDS) begin
          carry_maybe[port].delete(position);
          maybe_passed[port].delete(position);
        end
        else position++;
      end
      position = 0;
      while (position < carry_open[port].size()) begin
        if (carry_open[port][position] >= started) position++;
        else if (seen) begin
          carry_maybe[port].push_back(carry_open[port][position]);
          maybe_passed[port].push_back(0);
          carry_open[port].delete(position);
          carry_passed[port].delete(position);
        end
        else begin
          carry_passed[port][position]++;
          if (carry_passed[port][position] > CARRY_RECORDS)
            fail($sformatf("port %0d record error answered at %0.1f ns not reported by the next %0d records",
                           port, carry_open[port][position], CARRY_RECORDS));
          position++;
        end
      end
    endfunction

    function void record_write(write_burst burst, int port);
      bit carried;
      logic [255:0] value;
      longint unsigned slot;
      int entries;
      int index;
      expected_record record;
      entries = 1 << cpl_size[port];
      slot = longint'(cpl_count[port] % entries);
      if (burst.beats != 1 || burst.strobe[0][31:0] != 32'hFFFFFFFF)
        fail($sformatf("port %0d record burst of %0d beats strobe %h", port, burst.beats,
                       burst.strobe[0][31:0]));
      if (burst.address != cpl_base[port] + 32 * slot)
        fail($sformatf("port %0d record at %h, expected slot %0d at %h", port, burst.address,
                       slot, cpl_base[port] + 32 * slot));
      if (16'(cpl_count[port] - cpl_cons[port]) >= entries)
        fail($sformatf("port %0d record %0d written into a full ring (consumer %0d)", port,
                       cpl_count[port], cpl_cons[port]));
      value = burst.data[0][255:0];
      burst.record = 1;
      burst.header_port = port;
      // an error bit that the model does not expect may report an earlier record's error
      carried = 0;
      foreach (carry_open[port][i]) if (carry_open[port][i] < burst.started) carried = 1;
      foreach (carry_maybe[port][i]) if (carry_maybe[port][i] < burst.started) carried = 1;
      carried = carried & value[3];
      if (value[2] != !((cpl_count[port] / entries) & 1))
        fail($sformatf("port %0d record %0d phase %0d", port, cpl_count[port], value[2]));
      if (record_next[port] < records[port].size() && records[port][record_next[port]].flow_order) begin
        flow_record(burst, port, value, carried);
        return;
      end
      index = record_next[port];
      while (index < records[port].size()) begin
        record = records[port][index];
        if (record.group != 0) begin
          // records of one group, released by timeouts together, come in any order
          int member;
          member = index;
          while (member < records[port].size()) begin
            if (records[port][member].group != record.group) break;
            if (!records[port][member].matched
                && record_matches(value, records[port][member], carried))
              break;
            member++;
          end
          if (member < records[port].size()) begin
            if (records[port][member].group == record.group) begin
              index = member;
              record = records[port][member];
              break;
            end
          end
        end
        else if (record_matches(value, record, carried)) break;
        if (!record.optional) begin
          fail($sformatf("port %0d record %0d: %h, expected %h (mask %h)", port, index, value,
                         record.value, record.mask));
          return;
        end
        index++;
      end
      if (index >= records[port].size()) begin
        fail($sformatf("port %0d unexpected record %h", port, value));
        return;
      end
      if (record.not_before != 0 && burst.started - mark_time[port] < real'(record.not_before))
        fail($sformatf("port %0d record %0d came %0.1f ns after the mark, before %0d ns", port,
                       index, burst.started - mark_time[port], record.not_before));
      check_order(port, record.ranges_before, burst.started, index);
      if (record.kind == 1) check_header(port, value, record.uid, burst.started);
      carry_check(port, value[3], record.value[3] & record.mask[3], burst.started, index);
      record.matched = 1;
      while (record_next[port] < records[port].size()) begin
        expected_record next;
        next = records[port][record_next[port]];
        if (!next.matched && !(next.optional && next.group == 0 && record_next[port] < index))
          break;
        record_next[port]++;
      end
      completions[port] = record_next[port];
      cpl_count[port]++;
    endfunction

    // Records of a case whose timeouts fall between other flows' records keep their order
    // within each flow only.
    function void flow_record(write_burst burst, int port, logic [255:0] value, bit carried);
      int index;
      expected_record record;
      index = record_next[port];
      while (index < records[port].size()) begin
        if (!records[port][index].matched && records[port][index].value[14:8] == value[14:8]) break;
        index++;
      end
      if (index >= records[port].size()) begin
        fail($sformatf("port %0d unexpected record %h", port, value));
        return;
      end
      record = records[port][index];
      if (!record_matches(value, record, carried)) begin
        fail($sformatf("port %0d record %0d of flow %0d: %h, expected %h (mask %h)", port, index,
                       value[14:8], value, record.value, record.mask));
        return;
      end
      check_order(port, record.ranges_before, burst.started, index, value[14:8]);
      if (record.kind == 1) check_header(port, value, record.uid, burst.started);
      if (record.timed) check_age(port, record, burst.started);
      carry_check(port, value[3], record.value[3] & record.mask[3], burst.started, index);
      record.matched = 1;
      while (record_next[port] < records[port].size()) begin
        if (!records[port][record_next[port]].matched) break;
        record_next[port]++;
      end
      completions[port] = record_next[port];
      cpl_count[port]++;
    endfunction

    function bit record_matched(int port, int index);
      return index < records[port].size() && records[port][index].matched;
    endfunction

    // A timeout release is seen between TIMEOUT and TIMEOUT + 1 us after the merge that opened
    // its aggregate, plus 2 us of sweep and pipeline time, and later still by as long as its
    // port was not ready or its payload master stopped (Starfruit-LRO interface, Placing
    // payload, Timeout). The merge follows the opening segment's last beat, so the lower bound
    // holds from that beat.
    function void check_age(int port, expected_record record, realtime seen);
      realtime age;
      realtime waited;
      int master;
      master = port % 4 < 2 ? 0 : 1;
      if (!segment_end[port].exists(record.uid)) begin
        fail($sformatf("port %0d timeout release of flow %0d has no opening segment %0d", port,
                       record.value[14:8], record.uid));
        return;
      end
      age = seen - segment_end[port][record.uid];
      waited = ready_low[port] + stalled[master] - segment_waited[port][record.uid];
      if (age < real'(record.not_before))
        fail($sformatf("port %0d flow %0d timeout release seen %0.1f ns after its opening segment %0d, before TIMEOUT (%0d ns)",
                       port, record.value[14:8], age, record.uid, record.not_before));
      if (age > real'(record.not_before) + 3000.0 + waited)
        fail($sformatf("port %0d flow %0d timeout release seen %0.1f ns after its opening segment %0d, over TIMEOUT (%0d ns) + 3 us + %0.1f ns waited",
                       port, record.value[14:8], age, record.uid, record.not_before, waited));
      if ($test$plusargs("trace"))
        $display("%0.3f ns port %0d flow %0d timeout release %0.1f ns after its opening segment, %0.1f ns waited",
                 seen, port, record.value[14:8], age, waited);
    endfunction

    // a flow-ordered record is checked against the earlier writes of its own flow
    function void check_order(int port, int limit, realtime started, int index, int flow = -1);
      for (int position = flow < 0 ? range_checked[port] : 0; position < limit; position++) begin
        expected_range entry = ranges[port][position];
        if (entry.optional || (flow >= 0 && entry.flow != flow)) continue;
        if (entry.credited_count != entry.length || entry.acked_count != entry.length
            || entry.last_ack >= started)
          fail($sformatf("port %0d record %0d posted before the write of seq %h (%0d of %0d bytes written, %0d answered)",
                         port, index, entry.seq, entry.credited_count, entry.length,
                         entry.acked_count));
      end
      if (flow < 0 && limit > range_checked[port]) range_checked[port] = limit;
    endfunction

    function void check_header(int port, logic [255:0] value, int unsigned uid, realtime started);
      int index;
      int length;
      int slot_index;
      header_slot slot;
      index = int'(value[95:80]);
      length = int'(value[103:96]);
      slot_index = index % (1 << hdr_size[port]);
      slot = null;
      if (slots[port].exists(slot_index)) slot = slots[port][slot_index];
      if (slot != null) begin
        if (slot.recorded && slot.index != index) slot = null;
      end
      if (slot == null) begin
        if (length != 0) begin
          fail($sformatf("port %0d header %0d was never written", port, index));
          return;
        end
        slot = new();
        foreach (slot.written[i]) slot.written[i] = 0;
        slot.pending = 0;
        slot.last_ack = 0;
        slots[port][slot_index] = slot;
      end
      if (slot.pending != 0 || (length != 0 && slot.last_ack >= started))
        fail($sformatf("port %0d record posted before its header %0d was answered", port, index));
      for (int position = 0; position < 256; position++) begin
        if (position < length) begin
          if (!slot.written[position]
              || slot.data[position] != header_byte(port, uid, position))
            fail($sformatf("port %0d header %0d (segment %0d) byte %0d: %h, expected %h", port, index, uid,
                           position, slot.data[position], header_byte(port, uid, position)));
        end
        else if (slot.written[position])
          fail($sformatf("port %0d header %0d byte %0d written past hdr_len %0d", port, index,
                         position, length));
      end
      slot.recorded = 1;
      slot.index = index;
    endfunction

    function void response(write_burst burst, realtime at, int answer);
      if (answer != 0) error_responses++;
      if (burst.record && answer != 0) begin
        carry_open[burst.header_port].push_back(at);
        carry_passed[burst.header_port].push_back(0);
      end
      foreach (burst.credit_range[i]) begin
        expected_range entry = ranges[burst.id][burst.credit_range[i]];
        entry.acked_count += burst.credit_count[i];
        if (at > entry.last_ack) entry.last_ack = at;
      end
      if (burst.header_slot >= 0) if (slots[burst.header_port].exists(burst.header_slot)) begin
        header_slot slot = slots[burst.header_port][burst.header_slot];
        slot.pending--;
        if (at > slot.last_ack) slot.last_ack = at;
      end
    endfunction

    function bit drained();
      for (int port = 0; port < PORTS; port++)
        for (int index = record_next[port]; index < records[port].size(); index++)
          if (!records[port][index].optional && !records[port][index].matched) return 0;
      return 1;
    endfunction

    function void final_check();
      for (int port = 0; port < PORTS; port++) begin
        bit [63:0] seen [longint unsigned];
        for (int index = record_next[port]; index < records[port].size(); index++)
          if (!records[port][index].optional && !records[port][index].matched)
            fail($sformatf("port %0d record %0d never posted", port, index));
        for (int index = ranges[port].size() - 1; index >= 0; index--) begin
          expected_range entry = ranges[port][index];
          if (entry.optional) continue;
          if (entry.credited_count != entry.length || entry.acked_count != entry.length)
            fail($sformatf("port %0d write of seq %h: %0d of %0d bytes written", port,
                           entry.seq, entry.credited_count, entry.length));
          for (int position = 0; position < entry.length; position++) begin
            int unsigned seq;
            longint unsigned address;
            longint unsigned key;
            int lane;
            seq = entry.seq + position;
            address = entry.address + (seq & 'hFFFF);
            key = (address >> 6) | (longint'(port) << 58);
            lane = int'(address & 63);
            if (!seen.exists(key)) seen[key] = 0;
            if (seen[key][lane]) continue;
            seen[key][lane] = 1;
            if (!memory.exists(key))
              fail($sformatf("port %0d final memory at %h was never written", port, address));
            else if (!memory[key].valid[lane] || memory[key].seq[lane] != seq)
              fail($sformatf("port %0d final memory at %h does not hold seq %h", port, address,
                             seq));
          end
        end
      end
    endfunction

  endclass

  scoreboard board = new();

endpackage
