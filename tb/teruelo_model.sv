// Reference model of teruelo_btb as seen at its ports and registers
package teruelo_model;

  localparam int BANKS = 4;
  localparam int SETS = 256;
  localparam int TAGS = 64;
  localparam int CREDITS = 64;
  localparam int LOOKUP_LATENCY = 7;
  localparam int MAX_PENDING = 16;
  localparam int MAX_CANDIDATES = 20000;

  // An insert into an idle bank is visible to lookups sampled this many edges after its fill.
  localparam int INSERT_VISIBLE_EDGES = 7;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // A training write reaches the footprint table 16 edges after its region leaves the
  // accumulation table. The region leaves some edges after the lookup that evicts it, and
  // no port shows when, so we allow eight edges for that and count from the lookup.
  localparam int TRAINING_WRITE_EDGES = 24;
  localparam int TRAINING_QUEUE_WINDOW = 16;

  // Misses still count as queued for this many edges after their last request.
  localparam int MISS_RETIRE_EDGES = 32;

  typedef struct packed {
    logic        hit;
    logic [2:0]  kind;
    logic [4:0]  offset;
    logic [47:0] target;
  } answer_t;

  function automatic string answer_text(answer_t a);
    return $sformatf("hit %0d type %0d offset %0d target %012h", a.hit, a.kind, a.offset, a.target);
  endfunction

  // Hashing and random numbers

  function automatic logic [63:0] mix64(logic [63:0] x);
    x = x + 64'h9e37_79b9_7f4a_7c15;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [31:0] draw(inout logic [63:0] state);
    logic [63:0] value;
    state = state + 64'h6a09_e667_f3bc_c909;
    value = mix64(state);
    return value[31:0];
  endfunction

  class prng;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = mix64(seed);
    endfunction

    function int unsigned next();
      return draw(state);
    endfunction

    function int unsigned below(int unsigned limit);
      return (limit == 0) ? 0 : next() % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // Branch decode of RV64GC

  function automatic bit link_register(logic [4:0] register);
    return register == 5'd1 || register == 5'd5;
  endfunction

  function automatic void decode32(input logic [31:0] inst, output logic [2:0] kind, output logic [20:0] disp);
    logic [6:0] opcode;
    logic [2:0] funct3;
    logic [4:0] rd;
    logic [4:0] rs1;
    logic [11:0] imm12;
    logic [19:0] imm20;
    opcode = inst[6:0];
    funct3 = inst[14:12];
    rd = inst[11:7];
    rs1 = inst[19:15];
    kind = 3'd0;
    disp = 21'd0;
    if (opcode == 7'b1100011 && funct3 != 3'b010 && funct3 != 3'b011) begin
      kind = 3'd1;
      imm12 = {inst[31], inst[7], inst[30:25], inst[11:8]};
      disp = {{9{imm12[11]}}, imm12};
    end else if (opcode == 7'b1101111) begin
      kind = link_register(rd) ? 3'd3 : 3'd2;
      imm20 = {inst[31], inst[19:12], inst[20], inst[30:21]};
      disp = {imm20[19], imm20};
    end else if (opcode == 7'b1100111 && funct3 == 3'b000) begin
      if (link_register(rd))
        kind = 3'd6;
      else if (link_register(rs1))
        kind = 3'd4;
      else
        kind = 3'd5;
    end
  endfunction

  function automatic void decode16(input logic [15:0] hw, output logic [2:0] kind, output logic [20:0] disp);
    logic [2:0] funct3;
    logic [10:0] imm11;
    logic [7:0] imm8;
    funct3 = hw[15:13];
    kind = 3'd0;
    disp = 21'd0;
    if (hw[1:0] == 2'b01 && funct3 == 3'b101) begin
      kind = 3'd2;
      imm11 = {hw[12], hw[8], hw[10:9], hw[6], hw[7], hw[2], hw[11], hw[5:3]};
      disp = {{10{imm11[10]}}, imm11};
    end else if (hw[1:0] == 2'b01 && (funct3 == 3'b110 || funct3 == 3'b111)) begin
      kind = 3'd1;
      imm8 = {hw[12], hw[6:5], hw[2], hw[11:10], hw[4:3]};
      disp = {{13{imm8[7]}}, imm8};
    end else if (hw[1:0] == 2'b10 && funct3 == 3'b100 && hw[11:7] != 5'd0 && hw[6:2] == 5'd0) begin
      if (hw[12])
        kind = 3'd6;
      else
        kind = link_register(hw[11:7]) ? 3'd4 : 3'd5;
    end
  endfunction

  // Slots of an entry, {offset, type, disp} each, slot k in bits [29k+28:29k]
  function automatic logic [115:0] predecode(input logic [511:0] data, input logic [31:0] bitmap, output int found);
    logic [115:0] slots;
    logic [15:0] hw;
    logic [2:0] kind;
    logic [20:0] disp;
    logic [4:0] offset;
    int used;
    slots = '0;
    used = 0;
    found = 0;
    for (int i = 0; i < 32; i++) begin
      if (!bitmap[i])
        continue;
      hw = data[16*i +: 16];
      if (hw[1:0] == 2'b11) begin
        if (i == 31)
          continue;
        decode32({data[16*(i+1) +: 16], hw}, kind, disp);
      end else begin
        decode16(hw, kind, disp);
      end
      if (kind == 3'd0)
        continue;
      found++;
      if (used < 4) begin
        offset = i[4:0];
        slots[29*used +: 29] = {offset, kind, disp};
        used++;
      end
    end
    return slots;
  endfunction

  function automatic logic [11:0] partial_tag(logic [41:0] line);
    return line[21:10] ^ line[33:22] ^ {4'b0, line[41:34]};
  endfunction

  function automatic answer_t slot_answer(logic [115:0] slots, logic [41:0] line, logic [4:0] start);
    answer_t answer;
    logic [28:0] slot;
    logic [47:0] base;
    logic [47:0] step;
    answer = '0;
    for (int k = 0; k < 4; k++) begin
      slot = slots[29*k +: 29];
      if (slot[23:21] != 3'd0 && slot[28:24] >= start) begin
        answer.hit = 1'b1;
        answer.kind = slot[23:21];
        answer.offset = slot[28:24];
        if (slot[23:21] <= 3'd3) begin
          base = {line, slot[28:24], 1'b0};
          step = {{26{slot[20]}}, slot[20:0], 1'b0};
          answer.target = base + step;
        end
        return answer;
      end
    end
    return answer;
  endfunction

  // Line contents

  function automatic logic [31:0] branch32(inout logic [63:0] state);
    logic [31:0] bits;
    logic [31:0] inst;
    logic [4:0] rd;
    logic [4:0] rs1;
    logic [2:0] funct3;
    int pick;
    bits = draw(state);
    inst = draw(state);
    pick = bits[3:0];
    rd = (bits[5:4] == 0) ? 5'd1 : (bits[5:4] == 1) ? 5'd5 : (bits[5:4] == 2) ? 5'd0 : inst[11:7];
    rs1 = (bits[7:6] == 0) ? 5'd1 : (bits[7:6] == 1) ? 5'd5 : inst[19:15];
    if (pick < 8) begin
      funct3 = bits[10:8];
      if (funct3 == 3'b010 || funct3 == 3'b011)
        funct3 = {1'b1, funct3[1:0]};
      inst[6:0] = 7'b1100011;
      inst[14:12] = funct3;
    end else if (pick < 12) begin
      inst[6:0] = 7'b1101111;
      inst[11:7] = rd;
    end else begin
      inst[6:0] = 7'b1100111;
      inst[14:12] = 3'b000;
      inst[11:7] = rd;
      inst[19:15] = rs1;
    end
    return inst;
  endfunction

  function automatic logic [15:0] branch16(inout logic [63:0] state);
    logic [31:0] bits;
    logic [15:0] hw;
    logic [4:0] rs1;
    bits = draw(state);
    hw = bits[31:16];
    rs1 = (bits[5:4] == 0) ? 5'd1 : (bits[5:4] == 1) ? 5'd5 : hw[11:7];
    if (rs1 == 5'd0)
      rs1 = 5'd7;
    case (bits[2:0])
      3'd0, 3'd1: begin
        hw[1:0] = 2'b01;
        hw[15:13] = 3'b101;
      end
      3'd2, 3'd3: begin
        hw[1:0] = 2'b01;
        hw[15:13] = 3'b110;
      end
      3'd4: begin
        hw[1:0] = 2'b01;
        hw[15:13] = 3'b111;
      end
      3'd5, 3'd6: begin
        hw[1:0] = 2'b10;
        hw[15:12] = 4'b1000;
        hw[11:7] = rs1;
        hw[6:2] = 5'd0;
      end
      default: begin
        hw[1:0] = 2'b10;
        hw[15:12] = 4'b1001;
        hw[11:7] = rs1;
        hw[6:2] = 5'd0;
      end
    endcase
    return hw;
  endfunction

  // Plain instructions, with encodings next to the branch ones now and then
  function automatic logic [31:0] plain32(inout logic [63:0] state);
    logic [31:0] bits;
    logic [31:0] inst;
    logic [2:0] kind;
    logic [20:0] disp;
    bits = draw(state);
    inst = draw(state);
    case (bits[3:0])
      4'd0: begin
        inst[6:0] = 7'b1100111;
        if (inst[14:12] == 3'b000)
          inst[14:12] = 3'b010;
      end
      4'd1: begin
        inst[6:0] = 7'b1100011;
        inst[14:12] = {2'b01, bits[4]};
      end
      4'd2, 4'd3: inst[6:0] = 7'b0000011;
      4'd4, 4'd5: inst[6:0] = 7'b0100011;
      4'd6, 4'd7: inst[6:0] = 7'b0110011;
      4'd8: inst[6:0] = 7'b0110111;
      4'd9: inst[6:0] = 7'b0010111;
      default: inst[6:0] = 7'b0010011;
    endcase
    decode32(inst, kind, disp);
    if (kind != 3'd0)
      inst[6:0] = 7'b0010011;
    return inst;
  endfunction

  function automatic logic [15:0] plain16(inout logic [63:0] state);
    logic [31:0] bits;
    logic [15:0] hw;
    logic [2:0] kind;
    logic [20:0] disp;
    bits = draw(state);
    hw = bits[31:16];
    case (bits[3:0])
      4'd0: hw = 16'h8002;
      4'd1: hw = 16'h9002;
      4'd2: begin
        hw[15:12] = 4'b1000;
        hw[1:0] = 2'b10;
        if (hw[6:2] == 5'd0)
          hw[6:2] = 5'd3;
      end
      4'd3: begin
        hw[15:13] = 3'b001;
        hw[1:0] = 2'b01;
      end
      default: hw[1:0] = (bits[5:4] == 2'b11) ? 2'b00 : bits[5:4];
    endcase
    decode16(hw, kind, disp);
    if (kind != 3'd0)
      hw[15:13] = 3'b000;
    return hw;
  endfunction

  // Each physical line holds code drawn from its own address, so a refill brings the same bytes.
  function automatic void line_content(input logic [45:0] pline, output logic [511:0] data, output logic [31:0] bitmap);
    logic [63:0] state;
    logic [15:0] hw [32];
    logic [31:0] inst;
    int style;
    int pos;
    int branch_percent;
    bit is_branch;
    bit is_wide;
    bit mark;
    state = mix64({18'h2_5a3c, pline});
    style = draw(state) % 16;
    case (style)
      8, 9: branch_percent = 60;
      10: branch_percent = 0;
      11: branch_percent = 25;
      14: branch_percent = 50;
      default: branch_percent = 18;
    endcase
    for (int i = 0; i < 32; i++)
      hw[i] = draw(state);
    bitmap = '0;
    if (style == 12) begin
      bitmap = draw(state) & draw(state);
    end else begin
      pos = (style == 15) ? 1 : 0;
      while (pos < 32) begin
        is_branch = (draw(state) % 100) < branch_percent;
        is_wide = (style == 14) ? !is_branch && draw(state) % 2 == 0 : draw(state) % 2 == 0;
        if (style == 13 && pos == 30) begin
          is_branch = 1'b0;
          is_wide = 1'b0;
        end
        if (style == 13 && pos == 31) begin
          is_branch = 1'b1;
          is_wide = 1'b1;
        end
        if (is_wide) begin
          inst = is_branch ? branch32(state) : plain32(state);
          hw[pos] = inst[15:0];
          if (pos < 31)
            hw[pos+1] = inst[31:16];
        end else begin
          hw[pos] = is_branch ? branch16(state) : plain16(state);
        end
        if (style == 11)
          mark = is_branch ? (draw(state) % 10) < 7 : (draw(state) % 100) < 15;
        else
          mark = is_branch;
        bitmap[pos] = mark;
        if (style == 11 && is_wide && pos < 31 && (draw(state) % 100) < 8)
          bitmap[pos+1] = 1'b1;
        pos += is_wide ? 2 : 1;
      end
    end
    for (int i = 0; i < 32; i++)
      data[16*i +: 16] = hw[i];
  endfunction

  // Four-way sets with tree PLRU

  typedef struct packed {
    logic [63:0]       done;
    logic [2:0]        plru;
    logic [3:0]        valid;
    logic [3:0][31:0]  key;
    logic [3:0][127:0] data;
  } way_set_t;

  function automatic int find_way(way_set_t s, logic [31:0] key);
    for (int w = 0; w < 4; w++)
      if (s.valid[w] && s.key[w] == key)
        return w;
    return -1;
  endfunction

  function automatic way_set_t touch_way(way_set_t s, int w);
    logic [1:0] way;
    way = w[1:0];
    s.plru[0] = ~way[1];
    if (!way[1])
      s.plru[1] = ~way[0];
    else
      s.plru[2] = ~way[0];
    return s;
  endfunction

  function automatic int victim_way(way_set_t s);
    for (int w = 0; w < 4; w++)
      if (!s.valid[w])
        return w;
    if (!s.plru[0])
      return {1'b0, s.plru[1]};
    return {1'b1, s.plru[2]};
  endfunction

  function automatic way_set_t insert_way(way_set_t s, logic [31:0] key, logic [127:0] data, bit merge);
    int w;
    w = find_way(s, key);
    if (w >= 0) begin
      s.data[w] = merge ? (s.data[w] | data) : data;
    end else begin
      w = victim_way(s);
      s.valid[w] = 1'b1;
      s.key[w] = key;
      s.data[w] = data;
    end
    return touch_way(s, w);
  endfunction

  function automatic way_set_t place_way(way_set_t s, int w, logic [31:0] key, logic [127:0] data);
    s.valid[w] = 1'b1;
    s.key[w] = key;
    s.data[w] = data;
    return touch_way(s, w);
  endfunction

  // Identical operations on one set share an entry and are counted
  class set_op;
    logic [31:0] key;
    logic [127:0] data;
    bit merge;
    bit droppable;
    bit any_victim;
    int removed;
    longint ids[$];
    longint stamps[$];
    longint force_edges[$];
    longint folded[$];

    function int remaining();
      return ids.size() - removed;
    endfunction
  endclass

  function automatic int count_of(logic [63:0] vector, int i);
    return vector[4*i +: 4];
  endfunction

  // The states that one set may be in, with the operations whose order against the
  // observations is still open. Inserts of one bank go in any order; training writes
  // keep their order and may be dropped.
  class set_tracker;
    way_set_t cands[$];
    set_op ops[$];
    bit in_order;
    bit overflow;

    function new(bit in_order);
      this.in_order = in_order;
      clear();
    endfunction

    function void clear();
      way_set_t empty;
      empty = '0;
      cands.delete();
      cands.push_back(empty);
      ops.delete();
      overflow = 0;
    endfunction

    function bit add(logic [31:0] key, logic [127:0] data, bit merge, bit droppable, longint id,
                     longint stamp, longint force_edge);
      set_op op;
      // A third identical insert still open adds only a PLRU touch of a line that is
      // already there, so it is folded into the second; the insert counters still see it.
      if (!in_order) begin
        foreach (ops[i]) begin
          if (ops[i].key == key && ops[i].data == data) begin
            if (ops[i].remaining() >= 2) begin
              ops[i].folded.push_back(id);
              return 1;
            end
            ops[i].ids.push_back(id);
            ops[i].stamps.push_back(stamp);
            ops[i].force_edges.push_back(force_edge);
            return 1;
          end
        end
      end
      if (ops.size() >= 16) begin
        overflow = 1;
        return 0;
      end
      op = new();
      op.key = key;
      op.data = data;
      op.merge = merge;
      op.droppable = droppable;
      op.any_victim = 0;
      op.removed = 0;
      op.ids.push_back(id);
      op.stamps.push_back(stamp);
      op.force_edges.push_back(force_edge);
      ops.push_back(op);
      return 1;
    endfunction

    function void set_force(longint id, longint force_edge);
      int last;
      foreach (ops[i]) begin
        foreach (ops[i].ids[k])
          if (ops[i].ids[k] == id)
            ops[i].force_edges[k] = force_edge;
        last = ops[i].force_edges.size() - 1;
        foreach (ops[i].folded[k])
          if (ops[i].folded[k] == id && force_edge < ops[i].force_edges[last])
            ops[i].force_edges[last] = force_edge;
      end
    endfunction

    function void set_window(longint id, longint allowed_edge, longint force_edge);
      foreach (ops[i])
        foreach (ops[i].ids[k])
          if (ops[i].ids[k] == id) begin
            ops[i].stamps[k] = allowed_edge;
            ops[i].force_edges[k] = force_edge;
          end
    endfunction

    // A lookup read the set between the insert's tag read and its write, so the
    // victim may come from the PLRU bits before or after that lookup's touch.
    function void free_victim(longint id);
      foreach (ops[i])
        foreach (ops[i].ids[k])
          if (ops[i].ids[k] == id)
            ops[i].any_victim = 1;
    endfunction

    function int open_count();
      int count;
      count = 0;
      foreach (ops[i])
        count += ops[i].remaining();
      return count;
    endfunction

    function longint next_force();
      longint earliest;
      earliest = 64'h7fff_ffff_ffff_ffff;
      foreach (ops[i])
        foreach (ops[i].force_edges[k])
          if (ops[i].force_edges[k] < earliest)
            earliest = ops[i].force_edges[k];
      return earliest;
    endfunction

    // Instances that must be done: deadline at or before limit
    function logic [63:0] required(longint limit);
      logic [63:0] must;
      int count;
      must = '0;
      foreach (ops[i]) begin
        count = 0;
        foreach (ops[i].force_edges[k])
          if (ops[i].force_edges[k] <= limit)
            count++;
        count -= ops[i].removed;
        if (count > 0)
          must[4*i +: 4] = count;
      end
      return must;
    endfunction

    // Instances that may be done: issued before limit
    function logic [63:0] issued(longint limit);
      logic [63:0] allowed;
      int count;
      allowed = '0;
      foreach (ops[i]) begin
        count = 0;
        foreach (ops[i].stamps[k])
          if (ops[i].stamps[k] < limit)
            count++;
        count -= ops[i].removed;
        if (count > 0)
          allowed[4*i +: 4] = count;
      end
      return allowed;
    endfunction

    function logic [63:0] everything();
      logic [63:0] all;
      all = '0;
      foreach (ops[i])
        all[4*i +: 4] = ops[i].remaining();
      return all;
    endfunction

    function bit meets(way_set_t s, logic [63:0] must);
      foreach (ops[i])
        if (count_of(s.done, i) < count_of(must, i))
          return 0;
      return 1;
    endfunction

    function void visit(way_set_t next, ref bit seen [way_set_t], ref way_set_t work[$]);
      if (!seen.exists(next)) begin
        seen[next] = 1;
        work.push_back(next);
      end
    endfunction

    // Every state reachable by applying allowed open operations, keeping those that did all of must
    function void expand(logic [63:0] allowed, logic [63:0] must, ref way_set_t result[$]);
      way_set_t work[$];
      bit seen [way_set_t];
      way_set_t s;
      way_set_t next;
      bit earlier_open;
      result.delete();
      foreach (cands[i]) begin
        if (!seen.exists(cands[i])) begin
          seen[cands[i]] = 1;
          work.push_back(cands[i]);
        end
      end
      while (work.size() > 0) begin
        s = work.pop_front();
        if (meets(s, must))
          result.push_back(s);
        earlier_open = 0;
        for (int i = 0; i < ops.size(); i++) begin
          if (count_of(s.done, i) >= count_of(allowed, i)) begin
            if (count_of(s.done, i) < ops[i].remaining())
              earlier_open = 1;
            continue;
          end
          if (in_order && earlier_open)
            break;
          next = insert_way(s, ops[i].key, ops[i].data, ops[i].merge);
          next.done[4*i +: 4] = count_of(s.done, i) + 1;
          visit(next, seen, work);
          if (ops[i].any_victim && find_way(s, ops[i].key) < 0 && s.valid == 4'hf)
            for (int w = 0; w < 4; w++) begin
              next = place_way(s, w, ops[i].key, ops[i].data);
              next.done[4*i +: 4] = count_of(s.done, i) + 1;
              visit(next, seen, work);
            end
          if (ops[i].droppable) begin
            next = s;
            next.done[4*i +: 4] = count_of(s.done, i) + 1;
            visit(next, seen, work);
          end
          if (in_order)
            break;
        end
        if (seen.num() > MAX_CANDIDATES) begin
          overflow = 1;
          break;
        end
      end
    endfunction

    function void set_candidates(ref way_set_t states[$]);
      bit seen [way_set_t];
      cands.delete();
      foreach (states[i]) begin
        if (!seen.exists(states[i])) begin
          seen[states[i]] = 1;
          cands.push_back(states[i]);
        end
      end
      compact();
    endfunction

    // Retire instances that every state has done
    function void compact();
      int least;
      bit seen [way_set_t];
      way_set_t kept[$];
      logic [63:0] low;
      logic [63:0] high;
      for (int i = ops.size() - 1; i >= 0; i--) begin
        least = 15;
        foreach (cands[c])
          if (count_of(cands[c].done, i) < least)
            least = count_of(cands[c].done, i);
        if (least == 0)
          continue;
        ops[i].removed += least;
        foreach (cands[c])
          cands[c].done[4*i +: 4] = count_of(cands[c].done, i) - least;
        if (ops[i].remaining() > 0)
          continue;
        ops.delete(i);
        foreach (cands[c]) begin
          low = cands[c].done & ((64'h1 << (4 * i)) - 64'h1);
          high = (cands[c].done >> (4 * (i + 1))) << (4 * i);
          cands[c].done = low | high;
        end
      end
      foreach (cands[c]) begin
        if (!seen.exists(cands[c])) begin
          seen[cands[c]] = 1;
          kept.push_back(cands[c]);
        end
      end
      cands = kept;
    endfunction

    // Settle the operations in must before anything observed later
    function void settle(logic [63:0] must);
      way_set_t states[$];
      if (must == 0)
        return;
      expand(must, must, states);
      if (states.size() > 0)
        set_candidates(states);
    endfunction
  endclass

  // Banks

  class btb_model;
    set_tracker sets [BANKS*SETS];
    logic [41:0] last_line [BANKS];
    bit last_valid [BANKS];
    bit lookup_enable [BANKS];
    bit insert_enable [BANKS];
    longint next_id;
    int unsigned inserts [BANKS];
    int unsigned branches_dropped [BANKS];
    int unsigned lookups [BANKS];
    int unsigned hits [BANKS];
    int unsigned repeat_lookups [BANKS];
    int unsigned max_candidates;
    string complaint;
    bit open_sets [int];
    longint next_deadline;

    function new();
      foreach (sets[i])
        sets[i] = new(0);
      reset();
    endfunction

    function void reset();
      foreach (sets[i])
        sets[i].clear();
      open_sets.delete();
      next_deadline = 64'h7fff_ffff_ffff_ffff;
      for (int b = 0; b < BANKS; b++) begin
        last_valid[b] = 0;
        last_line[b] = '0;
        lookup_enable[b] = 1;
        insert_enable[b] = 1;
        inserts[b] = 0;
        branches_dropped[b] = 0;
        lookups[b] = 0;
        hits[b] = 0;
        repeat_lookups[b] = 0;
      end
      next_id = 0;
    endfunction

    function int set_index(logic [41:0] line);
      return int'(line[1:0]) * SETS + int'(line[9:2]);
    endfunction

    // A fill accepted at edge; returns the insert's id, or -1 when the bank discards it.
    // Lookups sampled at visible_edge or later may see it.
    function longint add_insert(logic [41:0] line, logic [511:0] data, logic [31:0] bitmap, longint visible_edge);
      logic [115:0] slots;
      longint id;
      int found;
      int index;
      int bank;
      bank = line[1:0];
      if (!insert_enable[bank])
        return -1;
      index = set_index(line);
      id = next_id++;
      slots = predecode(data, bitmap, found);
      inserts[bank]++;
      if (found > 4)
        branches_dropped[bank] += found - 4;
      open_sets[index] = 1;
      if (!sets[index].add({20'd0, partial_tag(line)}, {12'd0, slots}, 0, 0, id, visible_edge, NEVER))
        complaint = $sformatf("more than %0d different inserts open in bank %0d set %0d", MAX_PENDING, bank, line[9:2]);
      return id;
    endfunction

    // Lookups sampled at allowed_edge or later may see the insert, and from force_edge on they must
    function void set_window(logic [41:0] line, longint id, longint allowed_edge, longint force_edge);
      int index;
      index = set_index(line);
      sets[index].set_window(id, allowed_edge, force_edge);
      sets[index].set_force(id, force_edge);
      if (force_edge < next_deadline)
        next_deadline = force_edge;
    endfunction

    // Only a lookup that finds its line touches the PLRU bits
    function void free_victim(logic [41:0] line, longint id, logic [41:0] between[$]);
      int index;
      index = set_index(line);
      foreach (between[k])
        foreach (sets[index].cands[c])
          if (find_way(sets[index].cands[c], {20'd0, partial_tag(between[k])}) >= 0) begin
            sets[index].free_victim(id);
            return;
          end
    endfunction

    // Edges from which the open inserts of a line's set may and must be seen
    function string set_windows(logic [41:0] line);
      string text;
      int index;
      index = set_index(line);
      text = "";
      foreach (sets[index].ops[i])
        foreach (sets[index].ops[i].ids[k])
          if (k >= sets[index].ops[i].removed)
            text = {text, $sformatf(" insert %0d tag %03h %s", sets[index].ops[i].ids[k], sets[index].ops[i].key[11:0],
                    sets[index].ops[i].stamps[k] == sets[index].ops[i].force_edges[k]
                      ? $sformatf("seen from edge %0d", sets[index].ops[i].stamps[k])
                      : sets[index].ops[i].stamps[k] >= NEVER ? "not yet written"
                      : $sformatf("may be seen from edge %0d", sets[index].ops[i].stamps[k]))};
      return text.len() > 0 ? {"\n      open:", text} : "";
    endfunction

    function answer_t state_answer(way_set_t s, logic [41:0] line, logic [4:0] start, bit enabled);
      int w;
      answer_t none;
      none = '0;
      if (!enabled)
        return none;
      w = find_way(s, {20'd0, partial_tag(line)});
      if (w < 0)
        return none;
      return slot_answer(s.data[w][115:0], line, start);
    endfunction

    // Check one response against every allowed state; returns 0 with the allowed answers in complaint
    function bit observe_lookup(logic [47:0] pc, answer_t seen, longint sample_edge);
      logic [41:0] line;
      logic [11:0] tag;
      int bank;
      int index;
      int w;
      bit repeated;
      bit enabled;
      way_set_t states[$];
      way_set_t kept[$];
      answer_t answer;
      string allowed;
      line = pc[47:6];
      tag = partial_tag(line);
      bank = line[1:0];
      index = set_index(line);
      repeated = last_valid[bank] && last_line[bank] == line;
      last_valid[bank] = 1;
      last_line[bank] = line;
      enabled = lookup_enable[bank];
      lookups[bank]++;
      if (repeated)
        repeat_lookups[bank]++;
      if (seen.hit)
        hits[bank]++;
      sets[index].expand(sets[index].issued(sample_edge + 1), sets[index].required(sample_edge), states);
      allowed = "";
      foreach (states[i]) begin
        answer = state_answer(states[i], line, pc[5:1], enabled);
        if (answer != seen) begin
          if (allowed.len() < 400)
            allowed = {allowed, "\n      allowed: ", answer_text(answer)};
          continue;
        end
        w = find_way(states[i], {20'd0, tag});
        // A repeated line may be answered from the bank's register, and a disabled
        // bank may skip its SRAMs, so either may leave the PLRU bits alone.
        if (w >= 0) begin
          kept.push_back(touch_way(states[i], w));
          if (repeated || !enabled)
            kept.push_back(states[i]);
        end else begin
          kept.push_back(states[i]);
        end
      end
      if (sets[index].overflow)
        complaint = $sformatf("bank %0d set %0d has too many possible states", bank, line[9:2]);
      if (kept.size() == 0) begin
        complaint = allowed;
        if (states.size() > 0)
          sets[index].set_candidates(states);
        return 0;
      end
      sets[index].set_candidates(kept);
      if (sets[index].cands.size() > max_candidates)
        max_candidates = sets[index].cands.size();
      if (sets[index].ops.size() == 0)
        open_sets.delete(index);
      return 1;
    endfunction

    // Inserts whose deadline has passed for every lookup still to be observed
    function void settle(longint observed_edge);
      int indices[$];
      longint earliest;
      if (next_deadline > observed_edge)
        return;
      next_deadline = 64'h7fff_ffff_ffff_ffff;
      foreach (open_sets[index])
        indices.push_back(index);
      foreach (indices[k]) begin
        sets[indices[k]].settle(sets[indices[k]].required(observed_edge));
        earliest = sets[indices[k]].next_force();
        if (earliest > observed_edge && earliest < next_deadline)
          next_deadline = earliest;
        if (sets[indices[k]].ops.size() == 0)
          open_sets.delete(indices[k]);
      end
    endfunction

    // The block is idle, so every accepted insert has been done
    function void settle_all();
      int indices[$];
      foreach (open_sets[index])
        indices.push_back(index);
      foreach (indices[k]) begin
        sets[indices[k]].settle(sets[indices[k]].everything());
        if (sets[indices[k]].ops.size() == 0)
          open_sets.delete(indices[k]);
      end
    endfunction

    // A set with no open insert and one possible state
    function bit settled(int index);
      return sets[index].ops.size() == 0 && sets[index].cands.size() == 1;
    endfunction

    // Partial tags held by a settled set, in way order
    function void present_tags(int index, ref logic [11:0] tags[$]);
      tags.delete();
      for (int w = 0; w < 4; w++)
        if (sets[index].cands[0].valid[w])
          tags.push_back(sets[index].cands[0].key[w][11:0]);
    endfunction

    // Way of a settled set that holds a partial tag, or -1
    function int tag_way(int index, logic [11:0] tag);
      return find_way(sets[index].cands[0], {20'd0, tag});
    endfunction

    function int open_inserts();
      int count;
      count = 0;
      foreach (open_sets[index])
        count += sets[index].open_count();
      return count;
    endfunction
  endclass

  // Fill path: credit queue, fill decision, staging, and the insert pipeline of each bank

  localparam int STAGING_ENTRIES = 64;
  localparam int INPUT_SLOTS = 4;
  localparam int STAMP_WINDOW = 63;

  typedef struct {
    longint id;
    logic [41:0] line;
    longint fill_edge;
    longint index;
    longint cycle;
    bit sixty_second;
    bit after_sixty_second;
  } path_line_t;

  typedef struct {
    longint decide;
    bit stray;
    path_line_t item;
  } path_fill_t;

  typedef struct {
    longint cycle;
    logic [41:0] line;
  } path_lookup_t;

  class fill_path;
    bit exact;
    string why_inexact;
    longint inexact_edge;

    // Top
    int queued;
    bit credit_left;
    int free_slots [BANKS];
    longint slot_due [BANKS][$];
    path_fill_t fills[$];
    path_line_t staging [BANKS][$];
    int staged;
    longint writes;
    bit stamps_known;
    int read_bank;
    string last_read;
    string last_credit;

    // Banks
    bit lookup_enable [BANKS];
    bit insert_enable [BANKS];
    path_lookup_t lookups [BANKS][$];
    path_line_t buffer [BANKS][$];
    path_line_t predecode [BANKS][$];
    path_line_t entry [BANKS][$];
    bit tag_read [BANKS];
    logic [41:0] between [BANKS][$];
    logic [41:0] last_line [BANKS];
    bit last_valid [BANKS];
    bit last_stale [BANKS];
    bit last_known [BANKS];

    // Inserts written in the cycle just stepped: id, line, cycle, victim free
    longint written_ids[$];
    logic [41:0] written_lines[$];
    longint written_cycles[$];
    logic [41:0] written_between [$][$];

    // Coverage
    logic [6:0] stamp_bits;
    int wrapped_orders;
    int staging_peak;
    int full_cycles;
    int ordered_reads;
    int reads_beside_busy;
    int bypass_beside_read;
    int bypass_holds_read;
    int window_63;
    int window_64;
    int window_65;
    int window_cyclic;
    int window_events;
    int bypasses;
    int reads;
    int clean_writes;
    bit clean_burst;
    int link_orders;

    function new();
      clear_coverage();
      restart(1, '{1, 1, 1, 1}, '{1, 1, 1, 1});
    endfunction

    function void clear_coverage();
      stamp_bits = '0;
      wrapped_orders = 0;
      staging_peak = 0;
      full_cycles = 0;
      ordered_reads = 0;
      reads_beside_busy = 0;
      bypass_beside_read = 0;
      bypass_holds_read = 0;
      window_63 = 0;
      window_64 = 0;
      window_65 = 0;
      window_cyclic = 0;
      window_events = 0;
      bypasses = 0;
      reads = 0;
      link_orders = 0;
    endfunction

    // State after a core reset (E4), or at a quiet point, where every bank has four free slots
    function void restart(bit after_reset, bit lookup_on [BANKS], bit insert_on [BANKS]);
      exact = 1;
      why_inexact = "";
      queued = after_reset ? CREDITS : 0;
      credit_left = 0;
      fills.delete();
      staged = 0;
      clean_burst = 0;
      if (after_reset) begin
        writes = 0;
        stamps_known = 1;
      end
      read_bank = -1;
      last_read = "none";
      last_credit = "none";
      for (int b = 0; b < BANKS; b++) begin
        free_slots[b] = INPUT_SLOTS;
        slot_due[b].delete();
        staging[b].delete();
        lookups[b].delete();
        buffer[b].delete();
        predecode[b].delete();
        entry[b].delete();
        tag_read[b] = 0;
        between[b].delete();
        lookup_enable[b] = lookup_on[b];
        insert_enable[b] = insert_on[b];
        last_stale[b] = 0;
        if (after_reset) begin
          last_valid[b] = 0;
          last_known[b] = 1;
        end else begin
          last_known[b] = 0;
        end
      end
    endfunction

    // The specification leaves the next outcome free, or the model has missed an event
    function void lose(string why, longint at);
      if (!exact)
        return;
      exact = 0;
      why_inexact = why;
      inexact_edge = at;
      stamps_known = 0;
    endfunction

    // Lines whose write cycle the model no longer knows
    function void pending(ref path_line_t items[$]);
      items.delete();
      foreach (fills[i])
        if (!fills[i].stray)
          items.push_back(fills[i].item);
      for (int b = 0; b < BANKS; b++) begin
        foreach (staging[b][i])
          items.push_back(staging[b][i]);
        foreach (buffer[b][i])
          items.push_back(buffer[b][i]);
        foreach (predecode[b][i])
          items.push_back(predecode[b][i]);
        foreach (entry[b][i])
          items.push_back(entry[b][i]);
      end
    endfunction

    function void add_fill(longint at, bit stray, longint id, logic [41:0] line);
      path_fill_t fill;
      fill.decide = at + 2;
      fill.stray = stray;
      fill.item.id = id;
      fill.item.line = line;
      fill.item.fill_edge = at;
      fill.item.index = -1;
      fill.item.cycle = 0;
      fills.push_back(fill);
    endfunction

    function void add_lookup(longint at, logic [41:0] line);
      path_lookup_t lookup;
      lookup.cycle = at + 2;
      lookup.line = line;
      lookups[line[1:0]].push_back(lookup);
    endfunction

    function int stamp_of(longint index);
      return int'(index % 128);
    endfunction

    function string heads_text();
      string text;
      text = "";
      for (int b = 0; b < BANKS; b++)
        text = {text, $sformatf(" b%0d:%s/%0d free", b,
                staging[b].size() > 0 ? $sformatf("%0d lines head stamp %0d", staging[b].size(), stamp_of(staging[b][0].index))
                                      : "empty", free_slots[b])};
      return text;
    endfunction

    function string trace_text();
      string text;
      text = $sformatf("queued %0d left %0d read %0d staged %0d |", queued, credit_left, read_bank, staged);
      for (int b = 0; b < BANKS; b++)
        text = {text, $sformatf(" b%0d free %0d st %0d buf %0d pre %0d entry %0d%s last %011h%s |", b, free_slots[b], staging[b].size(),
                buffer[b].size(), predecode[b].size(), entry[b].size(), tag_read[b] ? "r" : "", last_line[b], last_stale[b] ? "*" : "")};
      return text;
    endfunction

    function string view();
      return $sformatf("model: %0d credits queued, last credit from %s, last staged read %s; staging%s",
                       queued, last_credit, last_read, heads_text());
    endfunction

    // Heads of eligible banks: the oldest, and what the stamps of the others show
    function int choose(int eligible[$], longint cycle);
      longint low;
      longint high;
      int oldest;
      logic [6:0] a;
      low = NEVER;
      high = -1;
      oldest = -1;
      foreach (eligible[i]) begin
        if (staging[eligible[i]][0].index < low) begin
          low = staging[eligible[i]][0].index;
          oldest = eligible[i];
        end
        if (staging[eligible[i]][0].index > high)
          high = staging[eligible[i]][0].index;
      end
      if (eligible.size() < 2)
        return oldest;
      if (high - low > STAMP_WINDOW) begin
        window_events++;
        if (high - low == 64 && eligible.size() == 2)
          window_64++;
        if (high - low == 65 && eligible.size() == 2)
          window_65++;
        if (eligible.size() == 3 && is_cyclic(eligible))
          window_cyclic++;
        return -1;
      end
      if (high - low == STAMP_WINDOW)
        window_63++;
      if (stamps_known && follows_burst(eligible))
        link_orders++;
      if (stamps_known)
        foreach (eligible[i])
          if (eligible[i] != oldest) begin
            a = stamp_of(low) ^ stamp_of(staging[eligible[i]][0].index);
            for (int k = 6; k >= 0; k--)
              if (a[k]) begin
                stamp_bits[k] = 1'b1;
                break;
              end
            if (stamp_of(staging[eligible[i]][0].index) < stamp_of(low))
              wrapped_orders++;
          end
      ordered_reads++;
      return oldest;
    endfunction

    // The line after the 62nd of a burst into an empty buffer, with stamp bit 5 clear, is an
    // eligible head, and another eligible head is 1 to 31 writes younger than it
    function bit follows_burst(int eligible[$]);
      longint first;
      foreach (eligible[i])
        if (staging[eligible[i]][0].after_sixty_second && stamp_of(staging[eligible[i]][0].index) % 64 < 32) begin
          first = staging[eligible[i]][0].index;
          foreach (eligible[j])
            if (staging[eligible[j]][0].index - first >= 1 && staging[eligible[j]][0].index - first < 32)
              return 1;
        end
      return 0;
    endfunction

    // Every head older than the next one round the circle, and none older than all
    function bit is_cyclic(int eligible[$]);
      int stamps[3];
      int order[3];
      foreach (eligible[i])
        stamps[i] = stamp_of(staging[eligible[i]][0].index);
      for (int i = 0; i < 3; i++) begin
        order[i] = 0;
        for (int j = 0; j < 3; j++)
          if (i != j && (stamps[j] - stamps[i] + 128) % 128 >= 1 && (stamps[j] - stamps[i] + 128) % 128 <= STAMP_WINDOW)
            order[i]++;
      end
      return order[0] == 1 && order[1] == 1 && order[2] == 1;
    endfunction

    // One core cycle. Returns fill_credit for this cycle; fills and lookups sampled at this
    // cycle's at are added after the call.
    function bit step(longint cycle);
      bit credit;
      int returns;
      int bypass;
      bit write;
      int eligible[$];
      int pick;
      path_fill_t fill;
      path_line_t item;
      bit busy;
      bit entry_was;
      bit predecode_was;
      bit entry_written;
      bit moved;
      int other_busy;

      written_ids.delete();
      written_lines.delete();
      written_cycles.delete();
      written_between.delete();
      credit = credit_left;
      if (!exact) begin
        track_lookups(cycle);
        return credit;
      end

      // Slots back at the top
      for (int b = 0; b < BANKS; b++)
        while (slot_due[b].size() > 0 && slot_due[b][0] <= cycle) begin
          void'(slot_due[b].pop_front());
          free_slots[b]++;
        end

      // Fill decision
      returns = 0;
      bypass = -1;
      write = 0;
      while (fills.size() > 0 && fills[0].decide <= cycle) begin
        fill = fills.pop_front();
        if (fill.stray) begin
          returns++;
          last_credit = $sformatf("stray-tag fill at edge %0d", fill.item.fill_edge);
          continue;
        end
        item = fill.item;
        if (free_slots[item.line[1:0]] > 0 && read_bank != item.line[1:0]) begin
          bypass = item.line[1:0];
          free_slots[bypass]--;
          item.cycle = cycle + 2;
          buffer[bypass].push_back(item);
          returns++;
          bypasses++;
          last_credit = $sformatf("bypass to bank %0d of the fill at edge %0d", bypass, item.fill_edge);
        end else begin
          item.index = writes++;
          if (staged == 0) begin
            clean_writes = 0;
            clean_burst = 1;
          end
          clean_writes++;
          item.sixty_second = clean_burst && clean_writes == 62;
          item.after_sixty_second = staging[item.line[1:0]].size() > 0 && staging[item.line[1:0]][$].sixty_second;
          staging[item.line[1:0]].push_back(item);
          staged++;
          write = 1;
        end
      end
      if (staged > STAGING_ENTRIES)
        lose($sformatf("staging holds %0d lines", staged), cycle);

      // Staging read
      pick = -1;
      if (!write) begin
        other_busy = 0;
        for (int b = 0; b < BANKS; b++) begin
          if (staging[b].size() == 0)
            continue;
          // The slot count is already net of this cycle's bypass
          if (b != read_bank && free_slots[b] > 0)
            eligible.push_back(b);
          else if (free_slots[b] == 0)
            other_busy = 1;
          if (bypass == b && free_slots[b] == 0 && b != read_bank)
            bypass_holds_read++;
        end
        if (eligible.size() > 0) begin
          pick = choose(eligible, cycle);
          if (pick < 0) begin
            lose($sformatf("cycle %0d: eligible heads outside the %0d-write window:%s", cycle, STAMP_WINDOW, heads_text()), cycle);
            return credit;
          end
          item = staging[pick].pop_front();
          staged--;
          clean_burst = 0;
          free_slots[pick]--;
          item.cycle = cycle + 3;
          buffer[pick].push_back(item);
          returns++;
          reads++;
          if (other_busy && eligible.size() > 1)
            reads_beside_busy++;
          if (bypass == pick)
            bypass_beside_read++;
          last_read = $sformatf("bank %0d stamp %0d in cycle %0d", pick, stamp_of(item.index), cycle);
          last_credit = $sformatf("staged line of bank %0d stamp %0d read in cycle %0d", pick, stamp_of(item.index), cycle);
        end
      end
      read_bank = pick;
      if (staged > staging_peak)
        staging_peak = staged;
      if (staged == STAGING_ENTRIES)
        full_cycles++;

      // Banks
      for (int b = 0; b < BANKS; b++) begin
        busy = 0;
        while (lookups[b].size() > 0 && lookups[b][0].cycle <= cycle) begin
          if (lookup_enable[b]) begin
            if (!last_known[b] && last_valid[b] && last_line[b] == lookups[b][0].line && entry[b].size() > 0)
              lose($sformatf("bank %0d: unknown whether the lookup in cycle %0d repeats the last line", b, cycle), cycle);
            if (!(last_valid[b] && last_line[b] == lookups[b][0].line && (!last_known[b] || !last_stale[b]))) begin
              busy = 1;
              if (entry[b].size() > 0 && tag_read[b] && lookups[b][0].line[9:2] == entry[b][0].line[9:2])
                between[b].push_back(lookups[b][0].line);
            end
            last_line[b] = lookups[b][0].line;
            last_valid[b] = 1;
            last_stale[b] = 0;
            last_known[b] = 1;
          end
          void'(lookups[b].pop_front());
        end

        entry_was = entry[b].size() > 0;
        predecode_was = predecode[b].size() > 0;
        entry_written = 0;
        if (entry_was && entry[b][0].cycle <= cycle && !busy) begin
          if (!tag_read[b]) begin
            tag_read[b] = 1;
          end else begin
            item = entry[b].pop_front();
            entry_written = 1;
            written_ids.push_back(item.id);
            written_lines.push_back(item.line);
            written_cycles.push_back(cycle);
            written_between.push_back(between[b]);
            if (last_valid[b] && last_line[b][9:2] == item.line[9:2])
              last_stale[b] = 1;
            tag_read[b] = 0;
            between[b].delete();
          end
        end

        moved = 0;
        if (predecode_was && cycle >= predecode[b][0].cycle + 2 && (!entry_was || entry_written)) begin
          item = predecode[b].pop_front();
          item.cycle = cycle + 1;
          entry[b].push_back(item);
          tag_read[b] = 0;
          between[b].delete();
          moved = 1;
        end

        if (buffer[b].size() > 0 && buffer[b][0].cycle <= cycle) begin
          if (!insert_enable[b]) begin
            void'(buffer[b].pop_front());
            slot_due[b].push_back(cycle + 3);
          end else if (!predecode_was || moved) begin
            item = buffer[b].pop_front();
            item.cycle = cycle;
            predecode[b].push_back(item);
            slot_due[b].push_back(cycle + 3);
          end
        end
        if (buffer[b].size() > INPUT_SLOTS)
          lose($sformatf("bank %0d buffer holds %0d lines", b, buffer[b].size()), cycle);
      end

      // Credit queue
      credit_left = queued > 0;
      queued = queued - (credit_left ? 1 : 0) + returns;
      return credit;
    endfunction

    // While inexact, only the line of each bank's last lookup is followed
    function void track_lookups(longint cycle);
      for (int b = 0; b < BANKS; b++)
        while (lookups[b].size() > 0 && lookups[b][0].cycle <= cycle) begin
          last_line[b] = lookups[b][0].line;
          last_valid[b] = 1;
          last_known[b] = 0;
          void'(lookups[b].pop_front());
        end
    endfunction

    function string coverage_text();
      string text;
      text = $sformatf("fill path: %0d bypasses, %0d staged reads (%0d ordered), stamp bits deciding %07b, %0d orders across the wrap, ",
                       bypasses, reads, ordered_reads, stamp_bits, wrapped_orders);
      text = {text, $sformatf("staging peak %0d (%0d cycles full), %0d reads beside a full bank, %0d bypasses beside a read of their bank, ",
                              staging_peak, full_cycles, reads_beside_busy, bypass_beside_read)};
      text = {text, $sformatf("%0d bypasses holding back their bank, window edges: %0d at 63, %0d at 64, %0d at 65, %0d cyclic, %0d outside, ",
                              bypass_holds_read, window_63, window_64, window_65, window_cyclic, window_events)};
      text = {text, $sformatf("%0d orders after a 62-line burst", link_orders)};
      return text;
    endfunction
  endclass

  // Fills and lookups, one bank or -1 per cycle, that shape staging from a quiet point: bank 0
  // is held off its SRAMs and its lines stage, bursts for banks 3, 2 and 1 pass through
  // staging, and a tail drawn from seed mixes fills and lookups. Seeds whose script reaches
  // a given case of the stamp window were found by running this model over many seeds.
  function automatic void window_script(int seed, int bursts, int held, int tail, ref int fills[$], ref int lookups[$]);
    prng draws;
    int fill_bank;
    int lookup_bank;
    int fill_left;
    int lookup_left;
    draws = new(seed);
    fills.delete();
    lookups.delete();
    for (int c = 0; c < 22 + held; c++) begin
      fills.push_back(c < 14 ? -1 : 0);
      lookups.push_back(0);
    end
    for (int k = 0; k < bursts; k++)
      for (int c = 0; c < 64; c++) begin
        fills.push_back(c < 16 ? 3 - k % 3 : -1);
        lookups.push_back(0);
      end
    fill_bank = -1;
    lookup_bank = 0;
    fill_left = 0;
    lookup_left = 0;
    for (int c = 0; c < tail; c++) begin
      if (fill_left == 0) begin
        fill_bank = int'(draws.below(5)) - 1;
        fill_left = draws.range(1, 6);
        // Two banks taking turns
        if (draws.chance(30)) begin
          fill_bank = 4 + int'(draws.below(12));
          fill_left = draws.range(4, 16);
        end
      end
      if (lookup_left == 0) begin
        lookup_bank = int'(draws.below(4)) - 1;
        if (lookup_bank == 3)
          lookup_bank = -1;
        lookup_left = draws.range(1, 12);
      end
      fill_left--;
      lookup_left--;
      fills.push_back(fill_bank < 4 ? fill_bank : (c % 2 == 0 ? (fill_bank - 4) % 4 : (fill_bank - 4) / 4 % 4));
      lookups.push_back(lookup_bank);
    end
    for (int c = 0; c < 60; c++) begin
      fills.push_back(-1);
      lookups.push_back(-1);
    end
  endfunction

  // Fills and lookups, one bank or -1 per cycle, for a burst of 63 lines of bank 0 into an
  // empty staging buffer followed by a few lines of other. Bank 0 is held off its SRAMs until
  // its 63rd line is staged (lead cycles less), then other is held for its run of fills and
  // hold cycles more. Its staged lines become eligible when the 63rd line of bank 0 heads its
  // bank, for the run and hold values that the model showed to reach that case.
  function automatic void link_script(int other, int lead, int run, int hold, ref int fills[$], ref int lookups[$]);
    fills.delete();
    lookups.delete();
    for (int c = 0; c < 14; c++) begin
      fills.push_back(-1);
      lookups.push_back(0);
    end
    for (int c = 0; c < 69; c++) begin
      fills.push_back(0);
      lookups.push_back(c < 69 - lead ? 0 : other);
    end
    for (int c = 0; c < run + hold; c++) begin
      fills.push_back(c < run ? other : -1);
      lookups.push_back(other);
    end
    for (int c = 0; c < 200; c++) begin
      fills.push_back(-1);
      lookups.push_back(-1);
    end
  endfunction

  // Prefetcher: accumulation table, footprint table, recently prefetched table and miss queue

  typedef struct {
    logic [41:0] vline;
    logic [39:0] pframe;
    longint      stamp;
    bit          maybe;
  } miss_t;

  class prefetch_model;
    bit acc_valid [8];
    logic [36:0] acc_region [8];
    logic [31:0] acc_footprint [8];
    int acc_next;
    longint write_edges[$];
    set_tracker footprints [256];

    bit rpt_valid [8];
    logic [36:0] rpt_region [8];
    logic [31:0] rpt_footprint [8];
    int rpt_next;

    bit prefetch_enable;
    bit training_enable;

    miss_t queue[$];
    int head_kind;
    miss_t head;
    int head_list[$];
    longint head_first_edge;
    longint retire_edges[$];
    int idle_edges;

    int unsigned misses_taken;
    int unsigned misses_sure;
    int unsigned maybe_accepted;
    int unsigned maybe_dropped;
    int unsigned maybe_unknown;
    int unsigned training_writes;
    int unsigned training_droppable;
    int unsigned requests;
    string complaint;
    string first_complaint;

    bit open_sets [int];

    function new();
      foreach (footprints[i])
        footprints[i] = new(1);
      reset();
    endfunction

    function void reset();
      foreach (footprints[i])
        footprints[i].clear();
      open_sets.delete();
      for (int i = 0; i < 8; i++) begin
        acc_valid[i] = 0;
        rpt_valid[i] = 0;
        acc_region[i] = '0;
        acc_footprint[i] = '0;
        rpt_region[i] = '0;
        rpt_footprint[i] = '0;
      end
      acc_next = 0;
      rpt_next = 0;
      write_edges.delete();
      queue.delete();
      retire_edges.delete();
      head_kind = 0;
      head_list.delete();
      idle_edges = 0;
      prefetch_enable = 1;
      training_enable = 1;
      misses_taken = 0;
      misses_sure = 0;
      maybe_accepted = 0;
      maybe_dropped = 0;
      maybe_unknown = 0;
      training_writes = 0;
      training_droppable = 0;
      requests = 0;
    endfunction

    // Training

    function void train(logic [41:0] line, longint stamp);
      logic [36:0] region;
      bit droppable;
      int recent;
      if (!training_enable)
        return;
      region = line[41:5];
      for (int i = 0; i < 8; i++) begin
        if (acc_valid[i] && acc_region[i] == region) begin
          acc_footprint[i][line[4:0]] = 1'b1;
          return;
        end
      end
      if (acc_valid[acc_next]) begin
        while (write_edges.size() > 0 && write_edges[0] < stamp - TRAINING_QUEUE_WINDOW)
          void'(write_edges.pop_front());
        recent = write_edges.size();
        write_edges.push_back(stamp);
        droppable = recent >= 2;
        if (droppable)
          training_droppable++;
        open_sets[acc_region[acc_next][7:0]] = 1;
        if (!footprints[acc_region[acc_next][7:0]].add({3'd0, acc_region[acc_next][36:8]}, {96'd0, acc_footprint[acc_next]},
                                                       1, droppable, training_writes, stamp, stamp + TRAINING_WRITE_EDGES))
          complaint = $sformatf("more than %0d training writes open for footprint set %0d", MAX_PENDING, acc_region[acc_next][7:0]);
        training_writes++;
      end
      acc_valid[acc_next] = 1;
      acc_region[acc_next] = region;
      acc_footprint[acc_next] = 32'h1 << line[4:0];
      acc_next = (acc_next + 1) % 8;
    endfunction

    // Footprint table read of one miss, its window given by the miss edge and its first request
    function void read_window(int set, longint first_edge, longint last_edge, output logic [63:0] allowed, output logic [63:0] must);
      allowed = footprints[set].issued(last_edge);
      must = footprints[set].required(first_edge - 1);
    endfunction

    function logic [31:0] read_result(way_set_t s, logic [36:0] region, logic [4:0] index);
      int w;
      w = find_way(s, {3'd0, region[36:8]});
      return (w >= 0 ? s.data[w][31:0] : 32'd0) | (32'h1 << index);
    endfunction

    function void possible_footprints(miss_t m, longint last_edge, ref logic [31:0] result[$]);
      logic [63:0] allowed;
      logic [63:0] must;
      way_set_t states[$];
      logic [31:0] value;
      int set;
      bit known;
      set = m.vline[12:5];
      read_window(set, m.stamp, last_edge, allowed, must);
      footprints[set].expand(allowed, must, states);
      result.delete();
      foreach (states[i]) begin
        value = read_result(states[i], m.vline[41:5], m.vline[4:0]);
        known = 0;
        foreach (result[j])
          if (result[j] == value)
            known = 1;
        if (!known)
          result.push_back(value);
      end
    endfunction

    function bit observe_read(miss_t m, longint last_edge, logic [31:0] seen);
      logic [63:0] allowed;
      logic [63:0] must;
      way_set_t states[$];
      way_set_t kept[$];
      int set;
      int w;
      set = m.vline[12:5];
      read_window(set, m.stamp, last_edge, allowed, must);
      footprints[set].expand(allowed, must, states);
      foreach (states[i]) begin
        if (read_result(states[i], m.vline[41:5], m.vline[4:0]) != seen)
          continue;
        w = find_way(states[i], {3'd0, m.vline[41:13]});
        kept.push_back(states[i]);
        if (w >= 0)
          kept.push_back(touch_way(states[i], w));
      end
      if (kept.size() == 0)
        return 0;
      footprints[set].set_candidates(kept);
      return 1;
    endfunction

    // Order of requests for a footprint: the missed line, then the rest ascending
    function void request_order(logic [31:0] footprint, logic [4:0] first, ref int order[$]);
      order.delete();
      order.push_back(first);
      for (int i = 0; i < 32; i++)
        if (footprint[i] && i != first)
          order.push_back(i);
    endfunction

    function logic [45:0] miss_pline(miss_t m, logic [4:0] index);
      return {m.pframe, m.vline[5], index};
    endfunction

    function int rpt_find(logic [36:0] region);
      for (int i = 0; i < 8; i++)
        if (rpt_valid[i] && rpt_region[i] == region)
          return i;
      return -1;
    endfunction

    // Misses

    function void add_miss(logic [41:0] vline, logic [39:0] pframe, longint stamp, bit maybe);
      miss_t m;
      if (!prefetch_enable)
        return;
      m.vline = vline;
      m.pframe = pframe;
      m.stamp = stamp;
      m.maybe = maybe;
      queue.push_back(m);
      misses_taken++;
      if (!maybe)
        misses_sure++;
    endfunction

    function int occupancy(longint stamp);
      while (retire_edges.size() > 0 && retire_edges[0] + MISS_RETIRE_EDGES < stamp)
        void'(retire_edges.pop_front());
      return queue.size() + (head_kind != 0 ? 1 : 0) + retire_edges.size();
    endfunction

    function void retire(longint stamp);
      retire_edges.push_back(stamp);
    endfunction

    function void settle_accept(bit accepted);
      if (!head.maybe)
        return;
      if (accepted)
        maybe_accepted++;
      else
        maybe_dropped++;
    endfunction

    // Open the next miss; returns 0 when it asks for nothing
    function bit start_head(longint stamp);
      int r;
      head = queue.pop_front();
      r = rpt_find(head.vline[41:5]);
      head_list.delete();
      if (r >= 0 && rpt_footprint[r][head.vline[4:0]]) begin
        if (head.maybe)
          maybe_unknown++;
        head_kind = 0;
        retire(stamp);
        return 0;
      end
      head_kind = (r >= 0) ? 1 : 2;
      return 1;
    endfunction

    function void advance(longint stamp);
      while (head_kind == 0 && queue.size() > 0)
        void'(start_head(stamp));
    endfunction

    function bit finish_open(longint stamp);
      logic [31:0] seen;
      bit ok;
      seen = 0;
      foreach (head_list[i])
        seen[head_list[i]] = 1'b1;
      ok = observe_read(head, head_first_edge, seen);
      if (!ok)
        complaint = $sformatf("miss %011h at edge %0d asked for footprint %08h, which no footprint table state gives",
                              head.vline, head.stamp, seen);
      rpt_valid[rpt_next] = 1;
      rpt_region[rpt_next] = head.vline[41:5];
      rpt_footprint[rpt_next] = seen;
      rpt_next = (rpt_next + 1) % 8;
      head_kind = 0;
      retire(stamp);
      return ok;
    endfunction

    // One request taken by the L2; returns 0 with complaint set when no allowed outcome matches
    function bit take_request(logic [45:0] pline, longint first_edge, longint stamp);
      logic [31:0] options[$];
      int order[$];
      int r;
      bit fits;
      bit longer;
      bit ok;
      ok = 1;
      first_complaint = "";
      requests++;
      idle_edges = 0;
      forever begin
        advance(stamp);
        if (head_kind == 0) begin
          complaint = first_complaint.len() > 0 ? first_complaint : $sformatf("request %012h with no miss waiting", pline);
          return 0;
        end
        if (head_kind == 1) begin
          if (pline == miss_pline(head, head.vline[4:0])) begin
            settle_accept(1);
            r = rpt_find(head.vline[41:5]);
            rpt_footprint[r][head.vline[4:0]] = 1'b1;
            head_kind = 0;
            retire(stamp);
            return ok;
          end
          if (head.maybe) begin
            settle_accept(0);
            head_kind = 0;
            continue;
          end
          complaint = $sformatf("request %012h, expected %012h alone for miss %011h (region recently prefetched)",
                                pline, miss_pline(head, head.vline[4:0]), head.vline);
          head_kind = 0;
          retire(stamp);
          return 0;
        end
        if (head_list.size() == 0) begin
          if (pline == miss_pline(head, head.vline[4:0])) begin
            settle_accept(1);
            head_list.push_back(head.vline[4:0]);
            head_first_edge = first_edge;
            possible_footprints(head, head_first_edge, options);
            longer = 0;
            foreach (options[i])
              if ($countones(options[i]) > 1)
                longer = 1;
            if (!longer)
              ok = finish_open(stamp) && ok;
            return ok;
          end
          if (head.maybe) begin
            settle_accept(0);
            head_kind = 0;
            continue;
          end
          complaint = $sformatf("request %012h, expected the missed line %012h first", pline, miss_pline(head, head.vline[4:0]));
          head_kind = 0;
          retire(stamp);
          return 0;
        end
        possible_footprints(head, head_first_edge, options);
        fits = 0;
        longer = 0;
        if (pline[45:5] == {head.pframe, head.vline[5]}) begin
          foreach (options[i]) begin
            request_order(options[i], head.vline[4:0], order);
            if (order.size() <= head_list.size())
              continue;
            if (!prefix_matches(order, pline[4:0]))
              continue;
            fits = 1;
            if (order.size() > head_list.size() + 1)
              longer = 1;
          end
        end
        if (fits) begin
          head_list.push_back(pline[4:0]);
          if (!longer)
            ok = finish_open(stamp) && ok;
          return ok;
        end
        if (!finish_open(stamp)) begin
          ok = 0;
          first_complaint = complaint;
        end
      end
    endfunction

    function bit prefix_matches(ref int order[$], input logic [4:0] next);
      foreach (head_list[i])
        if (order[i] != head_list[i])
          return 0;
      return order[head_list.size()] == next;
    endfunction

    // Called every edge; closes an open footprint once requests have stopped for good
    function bit tick(longint stamp, bit requesting, bit tags_free);
      bit ok;
      ok = 1;
      if (requesting || !tags_free)
        idle_edges = 0;
      else
        idle_edges++;
      if (head_kind == 2 && head_list.size() > 0 && idle_edges >= 64)
        ok = finish_open(stamp);
      advance(stamp);
      settle_training(stamp);
      return ok;
    endfunction

    // Writes that every read still to come must see, judged per footprint set
    function void settle_training(longint stamp);
      longint oldest [int];
      longint limit;
      int indices[$];
      int set;
      if (open_sets.num() == 0)
        return;
      foreach (queue[i]) begin
        set = queue[i].vline[12:5];
        if (!oldest.exists(set) || queue[i].stamp < oldest[set])
          oldest[set] = queue[i].stamp;
      end
      if (head_kind == 2) begin
        set = head.vline[12:5];
        if (!oldest.exists(set) || head.stamp < oldest[set])
          oldest[set] = head.stamp;
      end
      foreach (open_sets[s])
        indices.push_back(s);
      foreach (indices[k]) begin
        limit = oldest.exists(indices[k]) ? oldest[indices[k]] : stamp;
        footprints[indices[k]].settle(footprints[indices[k]].required(limit - 1));
        if (footprints[indices[k]].ops.size() == 0)
          open_sets.delete(indices[k]);
      end
    endfunction

    // Requests have stopped: whatever is still queued must ask for nothing
    function bit drain(longint stamp);
      bit ok;
      ok = 1;
      if (head_kind == 2 && head_list.size() > 0)
        ok = finish_open(stamp);
      if (head_kind != 0) begin
        if (head.maybe) begin
          settle_accept(0);
        end else begin
          complaint = $sformatf("miss %011h at edge %0d never sent its requests", head.vline, head.stamp);
          ok = 0;
        end
        head_kind = 0;
      end
      while (queue.size() > 0) begin
        if (start_head(stamp))
          begin
            if (head.maybe) begin
              settle_accept(0);
            end else begin
              complaint = $sformatf("miss %011h at edge %0d never sent its requests", head.vline, head.stamp);
              ok = 0;
            end
            head_kind = 0;
          end
      end
      return ok;
    endfunction

    function bit busy();
      return head_kind != 0 || queue.size() > 0;
    endfunction

    // Settles the writes due by stamp; 1 when the set then has one possible state
    function bit footprint_settled(int set, longint stamp);
      footprints[set].settle(footprints[set].required(stamp));
      if (footprints[set].ops.size() == 0)
        open_sets.delete(set);
      return footprints[set].ops.size() == 0 && footprints[set].cands.size() == 1;
    endfunction

    function int footprint_open_writes();
      int count;
      count = 0;
      foreach (open_sets[set])
        count += footprints[set].open_count();
      return count;
    endfunction
  endclass

endpackage
