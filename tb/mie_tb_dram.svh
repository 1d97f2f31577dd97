// DRAM MODEL

localparam logic [31:0] DATA_BASE_ADDR = 32'h4000_0000;
localparam logic [31:0] TAG_BASE_ADDR  = 32'h4400_0000;
localparam logic [31:0] NODE_BASE_ADDR = 32'h4500_0000;
localparam int          NODE_COUNT     = 149796;
localparam int          LINE_COUNT     = 1 << 20;

localparam int KIND_LINE  = 0;
localparam int KIND_TAG   = 1;
localparam int KIND_NODE  = 2;
localparam int KIND_OTHER = 3;

function automatic int node_offset(input int level);
  case (level)
    0: return 0;
    1: return 131072;
    2: return 147456;
    3: return 149504;
    4: return 149760;
    default: return 149792;
  endcase
endfunction

function automatic int level_size(input int level);
  return (level == 5) ? 4 : (1 << (17 - 3*level));
endfunction

function automatic logic [31:0] line_addr(input int line);
  return DATA_BASE_ADDR + 32'(line) * 64;
endfunction

function automatic logic [31:0] tag_addr(input int line);
  return TAG_BASE_ADDR + 32'(line) * 8;
endfunction

function automatic logic [31:0] node_addr(input int level, input int index);
  return NODE_BASE_ADDR + 32'(node_offset(level) + index) * 32;
endfunction

// Region and index of an address: a line index, or a node as level * 2^17 + index.
function automatic int dram_kind(input logic [31:0] addr, output int index);
  int linear;
  index = 0;
  if (addr >= DATA_BASE_ADDR && addr < DATA_BASE_ADDR + 32'h0400_0000) begin
    index = int'((addr - DATA_BASE_ADDR) >> 6);
    return KIND_LINE;
  end
  if (addr >= TAG_BASE_ADDR && addr < TAG_BASE_ADDR + 32'h0080_0000) begin
    index = int'((addr - TAG_BASE_ADDR) >> 3);
    return KIND_TAG;
  end
  if (addr >= NODE_BASE_ADDR && addr < NODE_BASE_ADDR + 32'(NODE_COUNT) * 32) begin
    linear = int'((addr - NODE_BASE_ADDR) >> 5);
    for (int level = 5; level >= 0; level--)
      if (linear >= node_offset(level)) begin
        index = level * 131072 + linear - node_offset(level);
        break;
      end
    return KIND_NODE;
  end
  return KIND_OTHER;
endfunction

logic [127:0] dram_mem [int unsigned];

// Memory that was never written holds an address-dependent pattern, as a DRAM holds garbage.
function automatic logic [127:0] dram_get(input logic [31:0] addr);
  int unsigned key;
  logic [31:0] h;
  key = addr >> 4;
  if (dram_mem.exists(key))
    return dram_mem[key];
  h = (key * 32'h9e37_79b1) ^ 32'h5bd1_e995;
  return {h, ~h, h ^ 32'ha5a5_a5a5, h + 32'h1234_5678};
endfunction

function automatic void dram_put(input logic [31:0] addr, input logic [127:0] beat, input logic [15:0] strobe);
  logic [127:0] old;
  old = dram_get(addr);
  for (int k = 0; k < 16; k++)
    if (strobe[k])
      old[8*k +: 8] = beat[8*k +: 8];
  dram_mem[addr >> 4] = old;
endfunction

function automatic logic [511:0] dram_line(input int line);
  logic [511:0] d;
  for (int b = 0; b < 4; b++)
    d[128*b +: 128] = dram_get(line_addr(line) + 32'(16*b));
  return d;
endfunction

function automatic void dram_set_line(input int line, input logic [511:0] d);
  for (int b = 0; b < 4; b++)
    dram_put(line_addr(line) + 32'(16*b), d[128*b +: 128], 16'hffff);
endfunction

function automatic logic [63:0] dram_tag(input int line);
  logic [127:0] beat;
  beat = dram_get(tag_addr(line) & ~32'hf);
  return beat[64*(line & 1) +: 64];
endfunction

function automatic void dram_set_tag(input int line, input logic [63:0] tag);
  dram_put(tag_addr(line) & ~32'hf, {2{tag}}, (line & 1) ? 16'hff00 : 16'h00ff);
endfunction

function automatic logic [255:0] dram_node(input int level, input int index);
  return {dram_get(node_addr(level, index) + 16), dram_get(node_addr(level, index))};
endfunction

function automatic void dram_set_node(input int level, input int index, input logic [255:0] node);
  dram_put(node_addr(level, index), node[127:0], 16'hffff);
  dram_put(node_addr(level, index) + 16, node[255:128], 16'hffff);
endfunction

// MODEL SETTINGS AND COUNTS
int dram_read_latency  = 12;
int dram_write_latency = 6;
int dram_beat_gap      = 0;
int dram_ready_percent = 100;
int dram_fail_line_writes = 0;
int dram_fail_tag_writes  = 0;
int dram_reads [4];
int dram_writes [4];
int dram_line_reads [int];
int dram_read_outstanding = 0;
int dram_write_outstanding = 0;
int last_line_beat_cycle [int];
int last_tag_beat_cycle [int];
int tag_beat_cycle [int];
int tag_write_count [int];
// Reordering mode: a write lands at its B, which comes late, so reads pass it (AXI allows it across IDs)
bit dram_reorder = 0;
int dram_reorder_b_latency = 80;
int dram_order_faults = 0;
int last_node_write_cycle = 0;   // burst complete at the port
int last_node_write_index = 0;

typedef struct packed {
  logic [3:0]   id;
  logic [127:0] data;
  logic [1:0]   resp;
  logic         last;
  int           ready_at;
  int           kind;
  int           index;
} dram_rbeat_t;

typedef struct packed {
  logic [3:0]  id;
  logic [31:0] addr;
  logic [7:0]  len;
  int          kind;
  int          index;
} dram_cmd_t;

typedef struct packed {
  logic [127:0] data;
  logic [15:0]  strobe;
  logic         last;
  int           first_valid;
} dram_wbeat_t;

typedef struct packed {
  logic [3:0] id;
  logic [1:0] resp;
  int         ready_at;
} dram_bresp_t;

dram_rbeat_t dram_rbeats [$];
dram_cmd_t   dram_wcmds [$];
dram_wbeat_t dram_wbeats [$];
dram_bresp_t dram_bresps [$];

// Open ranges, for the ordering rule: writes from AW to B, reads from AR to RLAST
typedef struct packed {
  logic [31:0] addr;
  int          bytes;
} dram_range_t;

// A burst held back until its B in reordering mode
typedef struct packed {
  logic [31:0]  addr;
  logic [511:0] data;
  logic [63:0]  strobes;
  int           beats;
  logic         held;
} dram_wlate_t;

dram_range_t dram_wopen [$];
dram_range_t dram_ropen [$];
dram_wlate_t dram_wlate [$];
int          dram_next_read_at = 0;
int          w_valid_since = -1;

function automatic bit dram_overlap(input dram_range_t a, input logic [31:0] addr, input int bytes);
  return a.addr < addr + 32'(bytes) && addr < a.addr + 32'(a.bytes);
endfunction

// A command may not overlap an outstanding write, nor a write an outstanding read
function automatic void dram_check_order(input string channel, input logic [31:0] addr, input logic [7:0] len);
  int bytes;
  bytes = 16 * (int'(len) + 1);
  foreach (dram_wopen[i])
    if (dram_overlap(dram_wopen[i], addr, bytes)) begin
      dram_order_faults++;
      fail($sformatf("dram: %s %08h issued while a write to %08h is outstanding", channel, addr, dram_wopen[i].addr));
      return;
    end
  if (channel == "AW")
    foreach (dram_ropen[i])
      if (dram_overlap(dram_ropen[i], addr, bytes)) begin
        dram_order_faults++;
        fail($sformatf("dram: AW %08h issued while a read of %08h is outstanding", addr, dram_ropen[i].addr));
        return;
      end
endfunction

function automatic void dram_clear_counts();
  for (int k = 0; k < 4; k++) begin
    dram_reads[k] = 0;
    dram_writes[k] = 0;
  end
  dram_line_reads.delete();
endfunction

function automatic int dram_total_accesses();
  int n;
  n = 0;
  for (int k = 0; k < 4; k++)
    n += dram_reads[k] + dram_writes[k];
  return n;
endfunction

function automatic bit dram_idle();
  return dram_read_outstanding == 0 && dram_write_outstanding == 0 &&
         !m_axi_awvalid && !m_axi_arvalid && !m_axi_wvalid && dram_wbeats.size() == 0;
endfunction

// Checks the shape of a command against the region it falls in.
function automatic void dram_check_command(input string channel, input logic [31:0] addr, input logic [7:0] len,
                                           input logic [2:0] size, input logic [1:0] burst, input int kind);
  int expected_len;
  int align;
  case (kind)
    KIND_LINE: begin expected_len = 3; align = 64; end
    KIND_TAG:  begin expected_len = 0; align = 16; end
    KIND_NODE: begin expected_len = 1; align = 32; end
    default: begin
      fail($sformatf("dram: %s address %08h is outside the data, tag and node regions", channel, addr));
      return;
    end
  endcase
  if (len != 8'(expected_len) || size != 3'd4 || burst != 2'b01)
    fail($sformatf("dram: %s %08h has len %0d size %0d burst %0d, expected len %0d size 4 INCR",
                   channel, addr, len, size, burst, expected_len));
  if (addr % align != 0)
    fail($sformatf("dram: %s address %08h is not %0d-byte aligned", channel, addr, align));
endfunction

// DRAM PORT
logic         dram_aw_pending = 0;
logic [63:0]  dram_aw_held;
logic         dram_ar_pending = 0;
logic [63:0]  dram_ar_held;
logic         dram_w_pending = 0;
logic [144:0] dram_w_held;

always @(posedge clk) begin
  int index;
  int kind;
  int ready_at;
  int need;
  dram_cmd_t command;
  dram_rbeat_t rbeat;
  dram_wbeat_t wbeat;
  logic [1:0] resp;
  int tag_line;
  dram_wlate_t late;

  // Scan shift drives the port with chain contents, which the model must not take as commands.
  if (!rst_n || test_mode) begin
    dram_rbeats.delete();
    dram_wcmds.delete();
    dram_wbeats.delete();
    dram_bresps.delete();
    dram_wopen.delete();
    dram_ropen.delete();
    dram_wlate.delete();
    dram_read_outstanding = 0;
    dram_write_outstanding = 0;
    dram_aw_pending = 0;
    dram_ar_pending = 0;
    dram_w_pending = 0;
    w_valid_since = -1;
    m_axi_awready <= 1'b0;
    m_axi_wready <= 1'b0;
    m_axi_arready <= 1'b0;
    m_axi_rvalid <= 1'b0;
    m_axi_bvalid <= 1'b0;
  end else begin
    // Valid and payload must hold until the handshake.
    if (dram_aw_pending && (!m_axi_awvalid || {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst} != dram_aw_held[48:0]))
      fail("dram: AW valid or payload changed before the handshake");
    if (dram_ar_pending && (!m_axi_arvalid || {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst} != dram_ar_held[48:0]))
      fail("dram: AR valid or payload changed before the handshake");
    if (dram_w_pending && (!m_axi_wvalid || {m_axi_wdata, m_axi_wstrb, m_axi_wlast} != dram_w_held))
      fail("dram: W valid or payload changed before the handshake");
    dram_aw_pending = m_axi_awvalid && !m_axi_awready;
    dram_aw_held = 64'({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst});
    dram_ar_pending = m_axi_arvalid && !m_axi_arready;
    dram_ar_held = 64'({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst});
    dram_w_pending = m_axi_wvalid && !m_axi_wready;
    dram_w_held = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};

    // Write responses; a held burst lands here
    if (m_axi_bvalid && m_axi_bready) begin
      resp = dram_bresps[0].resp;
      void'(dram_bresps.pop_front());
      void'(dram_wopen.pop_front());
      late = dram_wlate.pop_front();
      if (late.held && resp == 2'b00)
        for (int b = 0; b < late.beats && b < 4; b++)
          dram_put(late.addr + 32'(16*b), late.data[128*b +: 128], late.strobes[16*b +: 16]);
      dram_write_outstanding--;
    end

    // Read commands
    if (m_axi_arvalid && m_axi_arready) begin
      dram_check_order("AR", m_axi_araddr & ~32'hf, m_axi_arlen);
      dram_ropen.push_back('{addr: m_axi_araddr & ~32'hf, bytes: 16 * (int'(m_axi_arlen) + 1)});
      kind = dram_kind(m_axi_araddr, index);
      dram_check_command("AR", m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, kind);
      dram_reads[kind]++;
      if (kind == KIND_LINE)
        dram_line_reads[index] = dram_line_reads.exists(index) ? dram_line_reads[index] + 1 : 1;
      dram_read_outstanding++;
      ready_at = int'(cycle) + dram_read_latency;
      if (ready_at < dram_next_read_at)
        ready_at = dram_next_read_at;
      for (int b = 0; b <= int'(m_axi_arlen); b++) begin
        rbeat.id = m_axi_arid;
        rbeat.data = dram_get((m_axi_araddr & ~32'hf) + 32'(16*b));
        rbeat.resp = 2'b00;
        rbeat.last = (b == int'(m_axi_arlen));
        rbeat.ready_at = ready_at;
        rbeat.kind = kind;
        rbeat.index = index;
        dram_rbeats.push_back(rbeat);
        ready_at += 1 + dram_beat_gap;
      end
      dram_next_read_at = ready_at;
    end

    // Read data
    if (m_axi_rvalid && m_axi_rready) begin
      rbeat = dram_rbeats.pop_front();
      if (rbeat.kind == KIND_LINE && rbeat.last)
        last_line_beat_cycle[rbeat.index] = int'(cycle);
      if (rbeat.kind == KIND_TAG)
        last_tag_beat_cycle[rbeat.index >> 1] = int'(cycle);
      if (rbeat.last) begin
        dram_read_outstanding--;
        void'(dram_ropen.pop_front());
      end
    end

    // Write commands and beats
    if (m_axi_awvalid && m_axi_awready) begin
      dram_check_order("AW", m_axi_awaddr & ~32'hf, m_axi_awlen);
      dram_wopen.push_back('{addr: m_axi_awaddr & ~32'hf, bytes: 16 * (int'(m_axi_awlen) + 1)});
      command.id = m_axi_awid;
      command.addr = m_axi_awaddr;
      command.len = m_axi_awlen;
      command.kind = dram_kind(m_axi_awaddr, command.index);
      dram_check_command("AW", m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, command.kind);
      dram_wcmds.push_back(command);
      dram_write_outstanding++;
    end
    if (m_axi_wvalid && w_valid_since < 0)
      w_valid_since = int'(cycle);
    if (m_axi_wvalid && m_axi_wready) begin
      wbeat.data = m_axi_wdata;
      wbeat.strobe = m_axi_wstrb;
      wbeat.last = m_axi_wlast;
      wbeat.first_valid = w_valid_since;
      dram_wbeats.push_back(wbeat);
      w_valid_since = -1;
    end

    // A burst is applied once its command and all its beats are in.
    while (dram_wcmds.size() > 0 && dram_wbeats.size() >= int'(dram_wcmds[0].len) + 1) begin
      command = dram_wcmds.pop_front();
      need = int'(command.len) + 1;
      resp = 2'b00;
      if (command.kind == KIND_LINE && dram_fail_line_writes > 0) begin
        dram_fail_line_writes--;
        resp = 2'b10;
      end
      if (command.kind == KIND_TAG && dram_fail_tag_writes > 0) begin
        dram_fail_tag_writes--;
        resp = 2'b10;
      end
      late = '0;
      late.addr = command.addr & ~32'hf;
      late.beats = need;
      late.held = dram_reorder;
      for (int b = 0; b < need; b++) begin
        wbeat = dram_wbeats.pop_front();
        if (wbeat.last != (b == need - 1))
          fail($sformatf("dram: WLAST wrong on beat %0d of the write to %08h", b, command.addr));
        if (command.kind == KIND_TAG) begin
          // The beat holds two lines' tags, and the strobe says which one is written.
          if (wbeat.strobe != 16'hff00 && wbeat.strobe != 16'h00ff)
            fail($sformatf("dram: tag write at %08h has strobe %04h", command.addr, wbeat.strobe));
          tag_line = command.index + ((wbeat.strobe == 16'hff00) ? 1 : 0);
          tag_beat_cycle[tag_line] = wbeat.first_valid;
          tag_write_count[tag_line] = tag_write_count.exists(tag_line) ? tag_write_count[tag_line] + 1 : 1;
        end else if (command.kind != KIND_OTHER && wbeat.strobe != 16'hffff) begin
          fail($sformatf("dram: write to %08h beat %0d has strobe %04h", command.addr, b, wbeat.strobe));
        end
        if (b < 4) begin
          late.data[128*b +: 128] = wbeat.data;
          late.strobes[16*b +: 16] = wbeat.strobe;
        end
        if (resp == 2'b00 && !dram_reorder)
          dram_put((command.addr & ~32'hf) + 32'(16*b), wbeat.data, wbeat.strobe);
      end
      dram_wlate.push_back(late);
      dram_writes[command.kind]++;
      if (command.kind == KIND_NODE) begin
        last_node_write_cycle = int'(cycle);
        last_node_write_index = command.index;
      end
      dram_bresps.push_back('{id: command.id, resp: resp,
                              ready_at: int'(cycle) + (dram_reorder ? dram_reorder_b_latency : dram_write_latency)});
    end

    // Drive the next cycle
    m_axi_awready <= ($urandom_range(99) < dram_ready_percent);
    m_axi_arready <= ($urandom_range(99) < dram_ready_percent);
    m_axi_wready <= ($urandom_range(99) < dram_ready_percent);
    if (dram_rbeats.size() > 0 && int'(cycle) + 1 >= dram_rbeats[0].ready_at &&
        !(m_axi_rvalid && !m_axi_rready)) begin
      m_axi_rvalid <= 1'b1;
      m_axi_rid <= dram_rbeats[0].id;
      m_axi_rdata <= dram_rbeats[0].data;
      m_axi_rresp <= dram_rbeats[0].resp;
      m_axi_rlast <= dram_rbeats[0].last;
    end else if (!(m_axi_rvalid && !m_axi_rready)) begin
      m_axi_rvalid <= 1'b0;
    end
    if (dram_bresps.size() > 0 && int'(cycle) + 1 >= dram_bresps[0].ready_at &&
        !(m_axi_bvalid && !m_axi_bready)) begin
      m_axi_bvalid <= 1'b1;
      m_axi_bid <= dram_bresps[0].id;
      m_axi_bresp <= dram_bresps[0].resp;
    end else if (!(m_axi_bvalid && !m_axi_bready)) begin
      m_axi_bvalid <= 1'b0;
    end
  end
end
