// REGISTER MAP
localparam logic [31:0] REG_ID            = 32'h00;
localparam logic [31:0] REG_STATUS        = 32'h04;
localparam logic [31:0] REG_COMMAND       = 32'h08;
localparam logic [31:0] REG_IRQ_STATUS    = 32'h0C;
localparam logic [31:0] REG_IRQ_ENABLE    = 32'h10;
localparam logic [31:0] REG_SNAP_INTERVAL = 32'h14;
localparam logic [31:0] REG_FLASH_TIMEOUT = 32'h18;
localparam logic [31:0] REG_ERROR_COUNT   = 32'h1C;
localparam logic [31:0] REG_KEY0          = 32'h20;
localparam logic [31:0] REG_DATA_BASE     = 32'h30;
localparam logic [31:0] REG_TAG_BASE      = 32'h34;
localparam logic [31:0] REG_NODE_BASE     = 32'h38;
localparam logic [31:0] REG_GENERATION    = 32'h40;
localparam logic [31:0] REG_MONOTONIC     = 32'h44;
localparam logic [31:0] REG_ERROR_INDEX   = 32'h48;

localparam logic [31:0] ID_VALUE = 32'h4D49_4501;

localparam int ST_KEY_READY      = 0;
localparam int ST_ROOT_VALID     = 1;
localparam int ST_RESTORE_FAILED = 2;
localparam int ST_SEALED         = 3;
localparam int ST_SNAPSHOT_BUSY  = 4;
localparam int ST_FORMAT_LOCKED  = 5;
localparam int ST_CMD_BUSY       = 6;

localparam logic [31:0] CMD_KEY_LOAD    = 32'd1;
localparam logic [31:0] CMD_RESTORE     = 32'd2;
localparam logic [31:0] CMD_FORMAT      = 32'd3;
localparam logic [31:0] CMD_SNAPSHOT    = 32'd4;
localparam logic [31:0] CMD_LOCK_FORMAT = 32'd5;

localparam int IRQ_INTEGRITY = 0;
localparam int IRQ_DRAM      = 1;
localparam int IRQ_FLASH     = 2;
localparam int IRQ_DONE      = 3;
localparam int IRQ_REJECTED  = 4;
localparam int IRQ_SEALED    = 5;

localparam int AHB_OKAY    = 0;
localparam int AHB_ERROR   = 1;
localparam int AHB_TIMEOUT = 2;
localparam int AHB_ABORTED = 3;

int ahb_timeout_hclk = 300;
int ahb_last_wait = 0;
bit ahb_check_time = 1;

// AHB MASTER
// Callers queue their transfers for one bus process, which keeps a single copy of the bus protocol in the build.
typedef struct packed {
  logic        write;
  logic [31:0] addr;
  logic [31:0] wdata;
  logic [2:0]  size;
  logic        checked;
} ahb_request_t;

ahb_request_t ahb_requests [$];
int           ahb_issued = 0;
int           ahb_served = 0;
logic [31:0]  ahb_result_data [int];
int           ahb_result_status [int];

task automatic ahb_call(input bit write, input logic [31:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                        input bit checked, output logic [31:0] rdata, output int status);
  int ticket;
  ticket = ahb_issued++;
  ahb_requests.push_back('{write: write, addr: addr, wdata: wdata, size: size, checked: checked});
  // The wait names no variable of the task, so the simulator keeps one trigger for all call sites instead of one for
  // each inlined call, whose checks took most of the run time. Callers run one at a time, so the queue is empty
  // exactly when this transfer is done.
  wait (ahb_served == ahb_issued);
  rdata = ahb_result_data[ticket];
  status = ahb_result_status[ticket];
  ahb_result_data.delete(ticket);
  ahb_result_status.delete(ticket);
endtask

// A raw transfer, whose outcome the caller judges.
task automatic ahb_access(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output int status);
  ahb_call(write, addr, wdata, size, 0, rdata, status);
endtask

// A register access, which must end OKAY.
task automatic reg_write(input logic [31:0] offset, input logic [31:0] value);
  logic [31:0] unused;
  int status;
  ahb_call(1, offset, value, 3'd2, 1, unused, status);
endtask

task automatic reg_read(input logic [31:0] offset, output logic [31:0] value);
  int status;
  ahb_call(0, offset, '0, 3'd2, 1, value, status);
endtask

initial begin
  ahb_request_t request;
  logic [31:0] rdata;
  int status;
  forever begin
    wait (ahb_requests.size() > 0);
    request = ahb_requests.pop_front();
    ahb_transfer(request.write, request.addr, request.wdata, request.size, rdata, status);
    if (request.checked && status == AHB_TIMEOUT)
      fatal($sformatf("ahb: %s register %02h got no response", request.write ? "write to" : "read of", request.addr));
    else if (request.checked && status != AHB_OKAY)
      fail($sformatf("ahb: %s register %02h got %s", request.write ? "write to" : "read of", request.addr, ahb_status_name(status)));
    ahb_result_data[ahb_served] = rdata;
    ahb_result_status[ahb_served] = status;
    ahb_served++;
  end
end

task automatic ahb_transfer(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output int status);
  int waited;
  bit error_first;
  status = AHB_OKAY;
  rdata = '0;
  error_first = 0;
  @(posedge hclk);
  ahb_hsel <= 1'b1;
  ahb_haddr <= addr;
  ahb_htrans <= 2'b10;
  ahb_hwrite <= write;
  ahb_hsize <= size;

  // Address phase
  waited = 0;
  do begin
    @(posedge hclk);
    waited++;
    if (!hresetn) begin
      status = AHB_ABORTED;
      break;
    end
  end while (!ahb_hreadyout && waited < ahb_timeout_hclk);
  ahb_hsel <= 1'b0;
  ahb_htrans <= 2'b00;
  if (status == AHB_ABORTED)
    return;
  if (waited >= ahb_timeout_hclk) begin
    status = AHB_TIMEOUT;
    return;
  end
  ahb_hwdata <= wdata;

  // Data phase
  waited = 0;
  forever begin
    @(posedge hclk);
    waited++;
    if (!hresetn) begin
      status = AHB_ABORTED;
      return;
    end
    if (ahb_hresp && !ahb_hreadyout)
      error_first = 1;
    if (ahb_hreadyout) begin
      if (ahb_hresp) begin
        status = AHB_ERROR;
        if (!error_first)
          fail($sformatf("ahb: ERROR response to %08h without its first cycle (HREADYOUT low)", addr));
      end
      break;
    end
    if (waited >= ahb_timeout_hclk) begin
      status = AHB_TIMEOUT;
      return;
    end
  end
  ahb_last_wait = waited;
  rdata = ahb_hrdata;
  if (ahb_check_time && waited + 1 > 20)
    fail($sformatf("ahb: access to %08h took %0d hclk cycles, more than 20", addr, waited + 1));
endtask

function automatic string ahb_status_name(input int status);
  case (status)
    AHB_OKAY:    return "OKAY";
    AHB_ERROR:   return "ERROR";
    AHB_TIMEOUT: return "no HREADYOUT (time-out)";
    default:     return "aborted by fabric reset";
  endcase
endfunction

task automatic reg_expect(input logic [31:0] offset, input logic [31:0] expected, input string what);
  logic [31:0] value;
  reg_read(offset, value);
  if (value !== expected)
    fail($sformatf("%s: register %02h reads %08h, expected %08h", what, offset, value, expected));
endtask

task automatic read_status(output logic [31:0] status);
  reg_read(REG_STATUS, status);
endtask

// Polls STATUS until the masked bits match, or ends the run.
task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int timeout_cycles, input string what);
  logic [31:0] status;
  int start;
  start = int'(cycle);
  forever begin
    read_status(status);
    if ((status & mask) == value)
      return;
    if (int'(cycle) - start > timeout_cycles) begin
      fatal($sformatf("%s: STATUS %08h after %0d cycles, waiting for bits %08h = %08h", what, status, timeout_cycles, mask, value));
      return;
    end
  end
endtask

task automatic wait_command_idle(input int timeout_cycles, input string what);
  wait_status(32'h1 << ST_CMD_BUSY, 32'h0, timeout_cycles, what);
endtask

// LIFECYCLE
logic [31:0] generation = '0;
logic [31:0] session = '0;
bit          root_valid_expected = 0;
bit          writes_closed_expected = 0;

task automatic apply_resets(input int core_cycles, input int fabric_cycles);
  fork
    begin
      rst_n = 1'b0;
      repeat (core_cycles) @(posedge clk);
      #1 rst_n = 1'b1;
    end
    begin
      hresetn = 1'b0;
      repeat (fabric_cycles) @(posedge hclk);
      #1 hresetn = 1'b1;
    end
  join
endtask

task automatic load_key(input logic [127:0] key);
  logic [31:0] word;
  for (int k = 0; k < 4; k++) begin
    for (int j = 0; j < 4; j++)
      word[8*j +: 8] = key[127 - 8*(4*k + j) -: 8];
    reg_write(REG_KEY0 + 32'(4*k), word);
  end
  reg_write(REG_COMMAND, CMD_KEY_LOAD);
  wait_status(32'h1 << ST_KEY_READY, 32'h1 << ST_KEY_READY, 2000, "key load");
endtask

task automatic set_bases();
  reg_write(REG_DATA_BASE, DATA_BASE_ADDR);
  reg_write(REG_TAG_BASE, TAG_BASE_ADDR);
  reg_write(REG_NODE_BASE, NODE_BASE_ADDR);
  reg_expect(REG_DATA_BASE, DATA_BASE_ADDR, "bases");
  reg_expect(REG_TAG_BASE, TAG_BASE_ADDR, "bases");
  reg_expect(REG_NODE_BASE, NODE_BASE_ADDR, "bases");
endtask

// After format the root is zero, and generation and the committed value are the old value + 1.
task automatic format_tree();
  logic [31:0] previous;
  previous = flash_stored_value();
  reg_write(REG_COMMAND, CMD_FORMAT);
  wait_status(32'h1 << ST_ROOT_VALID, 32'h1 << ST_ROOT_VALID, 20000, "format");
  if (!flash_record_good())
    fail("format: no good record in flash after format");
  else if (flash_record[5] != previous + 1 || flash_record[4] != previous + 1 || flash_root() != '0)
    fail($sformatf("format: record holds generation %0d value %0d root %032h, expected %0d, %0d and zero",
                   flash_record[4], flash_record[5], flash_root(), previous + 1, previous + 1));
  generation = flash_record[4];
  session = flash_record[5];
  reg_expect(REG_GENERATION, generation, "format");
  reg_expect(REG_MONOTONIC, session, "format");
  root_valid_expected = 1;
  writes_closed_expected = 0;
  tree_forget_all();
endtask

// A good restore commits the same root and generation with the value + 1 before it opens.
task automatic restore_tree(input bit expect_good);
  logic [31:0] previous;
  logic [127:0] root_before;
  logic [31:0] generation_before;
  logic [31:0] status;
  previous = flash_stored_value();
  root_before = flash_root();
  generation_before = flash_record[4];
  reg_write(REG_COMMAND, CMD_RESTORE);
  wait_status((32'h1 << ST_ROOT_VALID) | (32'h1 << ST_RESTORE_FAILED), expect_good ? (32'h1 << ST_ROOT_VALID) : (32'h1 << ST_RESTORE_FAILED),
              20000, expect_good ? "restore of a good record" : "restore of a bad record");
  if (expect_good) begin
    if (flash_record[5] != previous + 1 || flash_root() != root_before || flash_record[4] != generation_before)
      fail($sformatf("restore: committed value %0d generation %0d, expected %0d and %0d with the same root",
                     flash_record[5], flash_record[4], previous + 1, generation_before));
    generation = flash_record[4];
    session = flash_record[5];
    reg_expect(REG_GENERATION, generation, "restore");
    reg_expect(REG_MONOTONIC, session, "restore");
    root_valid_expected = 1;
  end else begin
    if (flash_stored_value() != previous)
      fail("restore: a failed restore changed the flash record");
    root_valid_expected = 0;
  end
  writes_closed_expected = 0;
endtask

// A new part: erased flash, DRAM of garbage, both resets, key, bases, interrupts and a format.
task automatic bring_up();
  flash_has_record = 0;
  dram_mem.delete();
  apply_resets(8, 8);
  repeat (8) @(posedge hclk);
  reg_expect(REG_ID, ID_VALUE, "bring-up");
  reg_write(REG_IRQ_ENABLE, 32'h3f);
  reg_expect(REG_IRQ_ENABLE, 32'h3f, "bring-up");
  load_key(bench_key);
  set_bases();
  format_tree();
endtask

// Reads IRQ_STATUS, checks the interrupt line against it, and clears the bits read.
task automatic take_irq(output logic [31:0] bits);
  logic [31:0] enable;
  reg_read(REG_IRQ_ENABLE, enable);
  reg_read(REG_IRQ_STATUS, bits);
  repeat (2) @(posedge hclk);
  if (ahb_irq !== |(bits & enable))
    fail($sformatf("irq: ahb_irq is %b with IRQ_STATUS %02h and IRQ_ENABLE %02h", ahb_irq, bits, enable));
  if (bits != 0)
    reg_write(REG_IRQ_STATUS, bits);
endtask
