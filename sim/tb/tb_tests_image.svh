// tests of image control

localparam int REG_FLASH_ADDRESS = 16'h0040;
localparam int REG_FLASH_COMMAND = 16'h0041;
localparam int REG_FLASH_STATUS = 16'h0042;
localparam int REG_FLASH_DATA = 16'h0043;
localparam int REG_FLASH_PAGE = 16'h0080;

localparam int FLASH_READ = 1;
localparam int FLASH_PROGRAM = 2;
localparam int FLASH_ERASE_4K = 3;
localparam int FLASH_ERASE_32K = 4;
localparam int FLASH_ERASE_64K = 5;
localparam int FLASH_IDENTIFY = 6;

// words of the page that the read test takes, because each read costs about 20 us
localparam int PAGE_READ_WORDS[8] = '{0, 1, 13, 26, 39, 52, 62, 63};

// flash model faults count as testbench errors
int flash_faults_seen = 0;

always @(flash.faults)
  while (flash_faults_seen < flash.faults) begin
    flash_faults_seen++;
    report_error({"flash model: ", flash.fault_text});
  end

// poll FLASH_STATUS until the command ends
task automatic image_wait(output logic [31:0] status);
  for (int poll = 0; poll < 500; poll++) begin
    read_register(REG_FLASH_STATUS, status);
    if (!status[0])
      return;
  end
  report_error($sformatf("FLASH_STATUS %h still busy after 500 polls", status));
endtask

// one command over the register port, with the status it ends with
task automatic image_command(input logic [23:0] at, input int command, output logic [31:0] status);
  write_register(REG_FLASH_ADDRESS, {8'd0, at});
  write_register(REG_FLASH_COMMAND, command);
  image_wait(status);
endtask

task automatic image_expect_status(input logic [31:0] status, input logic [3:0] flags,
                                   input string what);
  if (status[3:0] != flags)
    report_error($sformatf("%s: FLASH_STATUS %h, expected flags %b", what, status, flags));
endtask

function automatic logic [7:0] image_pattern(input int at, input int salt);
  return 8'(at * 13 + (at >> 8) * 7 + salt);
endfunction

task automatic image_fill(input int first, input int count, input int salt);
  for (int at = first; at < first + count; at++)
    flash.poke(at, image_pattern(at, salt));
endtask

// compare a range of the model's array with a pattern or with erased bytes
task automatic image_expect_range(input int first, input int count, input int salt,
                                  input bit erased, input string what);
  int wrong;
  logic [7:0] expected;
  wrong = 0;
  for (int at = first; at < first + count; at++) begin
    expected = erased ? 8'hFF : image_pattern(at, salt);
    if (flash.peek(at) != expected) begin
      if (wrong < 4)
        report_error($sformatf("%s: flash byte %h is %h, expected %h", what, at, flash.peek(at),
                               expected));
      wrong++;
    end
  end
  if (wrong > 4)
    report_error($sformatf("%s: %0d bytes wrong in all", what, wrong));
endtask

// page buffer contents: byte k of the page is page_byte(k)
function automatic logic [7:0] page_byte(input int index);
  return 8'(index * 29 + 5) ^ 8'hA5;
endfunction

function automatic logic [31:0] page_word(input int word);
  return {page_byte(4 * word + 3), page_byte(4 * word + 2), page_byte(4 * word + 1),
          page_byte(4 * word)};
endfunction

task automatic image_expect_page(input int base, input int programmed, input string what);
  int wrong;
  logic [7:0] expected;
  wrong = 0;
  for (int index = 0; index < 256; index++) begin
    expected = (index < programmed) ? page_byte(index) : 8'hFF;
    if (flash.peek(base + index) != expected) begin
      if (wrong < 4)
        report_error($sformatf("%s: flash byte %h is %h, expected %h", what, base + index,
                               flash.peek(base + index), expected));
      wrong++;
    end
  end
endtask

// read 4 bytes through FLASH_DATA and compare with the model's array
task automatic image_read_word(input logic [23:0] at, input string what);
  logic [31:0] status;
  logic [31:0] data;
  logic [31:0] expected;
  image_command(at, FLASH_READ, status);
  image_expect_status(status, 4'b0000, what);
  read_register(REG_FLASH_DATA, data);
  for (int index = 0; index < 4; index++)
    expected[8 * index +: 8] = flash.peek(int'(at) + index);
  if (data != expected)
    report_error($sformatf("%s: FLASH_DATA at %h reads %h, the flash holds %h", what, at, data,
                           expected));
endtask

// a command that must be refused before the flash is selected
task automatic image_expect_refused(input logic [23:0] at, input int command, input string what);
  logic [31:0]     status;
  int              selections;
  int              log_size;
  longint unsigned array_before;
  selections = flash.selections;
  log_size = flash.log.size();
  array_before = flash.signature();
  image_command(at, command, status);
  image_expect_status(status, 4'b0010, what);
  if (flash.selections != selections || flash.log.size() != log_size)
    report_error($sformatf("%s: refused, yet the flash was selected %0d times", what,
                           flash.selections - selections));
  if (flash.signature() != array_before)
    report_error($sformatf("%s: refused, yet the flash array changed", what));
  if (status[1])
    $display("[%0t] image: %s at %h refused", $time, what, at);
endtask

// management reset through a core PLL lock loss or a board reset, then the link back
task automatic image_management_reset(input string why, input bit board, input bit wait_link);
  note_disturbance(why);
  if (board) begin
    // The controller resets the card here, so it takes the egress unit that
    // the reset cuts short for a unit of its own egress reset.
    note_control_taken(32'h4, $realtime);
    board_reset_n = 1'b0;
    #1_000_000;
    board_reset_n = 1'b1;
    note_control_taken(32'h0, $realtime);
    `WAIT_FOR(probe_mgmt_reset === 1'b0, 5, "the end of the management reset")
  end else begin
    core_pll_unlock(1);
    #3_000_000;
    core_pll_unlock(0);
    wait_release_edge(RESET_MGMT, "the management reset");
  end
  #1_000_000;
  expect_register(REG_FLASH_STATUS, 32'hFFFF_FFFF, 32'h0, "FLASH_STATUS after the reset");
  expect_register(REG_FLASH_ADDRESS, 32'hFFFF_FFFF, 32'h0, "FLASH_ADDRESS after the reset");
  if (wait_link)
    `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to come back")
endtask

// start a program of the buffered page and reset after a given number of data bits
// A board reset lands 6 ns after the last rising clock edge, which keeps the
// flash's chip select hold time but is shorter than its clock high time.
task automatic image_reset_in_program(input logic [23:0] at, input int data_bits, input bit board,
                                      input string why);
  write_register(REG_FLASH_ADDRESS, {8'd0, at});
  write_register(REG_FLASH_COMMAND, FLASH_PROGRAM);
  `WAIT_FOR(flash.opcode == 8'h02 && !flash_cs_n, 50, "the program to start")
  while (flash.bits_in < 32 + data_bits && !flash_cs_n) begin
    @(posedge dut.flash_clock.mclk);
    #1000;
  end
  if (board)
    #5000;
  else begin
    @(negedge dut.flash_clock.mclk);
    #2000;
  end
  $display("[%0t] image: reset after %0d data bits of the program at %h", $time, flash.bits_in - 32, at);
  image_management_reset(why, board, 1);
endtask

task automatic test_image_update();
  logic [31:0]     status;
  logic [31:0]     data;
  int              log_size;
  int              operations;
  start_link();

  // identification
  image_command(24'h00_0000, FLASH_IDENTIFY, status);
  image_expect_status(status, 4'b0000, "identify");
  expect_register(REG_FLASH_DATA, 32'hFFFF_FFFF, 32'h0018_40EF, "identification");
  $display("[%0t] image: identification read", $time);

  // read a page of the primary at both ends and inside, and across into the next
  image_fill(32'h12_3400, 260, 1);
  foreach (PAGE_READ_WORDS[index])
    image_read_word(24'h12_3400 + 24'(4 * PAGE_READ_WORDS[index]), "page read");
  image_read_word(24'h12_34FE, "read across a page end");
  $display("[%0t] image: page at 123400 read", $time);

  // erase a primary sector, with its neighbours filled
  image_fill(32'h01_0000 - 16, 4096 + 32, 2);
  image_command(24'h01_0ABC, FLASH_ERASE_4K, status);
  image_expect_status(status, 4'b0000, "erase 4 KB");
  image_expect_range(32'h01_0000, 4096, 2, 1, "erased sector");
  image_expect_range(32'h01_0000 - 16, 16, 2, 0, "byte below the erased sector");
  image_expect_range(32'h01_1000, 16, 2, 0, "byte above the erased sector");
  $display("[%0t] image: sector 010000 erased", $time);

  // program its first and last page from the page buffer
  for (int word = 0; word < 64; word++)
    write_register(REG_FLASH_PAGE + word, page_word(word));
  expect_register(REG_FLASH_PAGE + 17, 32'hFFFF_FFFF, page_word(17), "FLASH_PAGE");
  image_command(24'h01_0000, FLASH_PROGRAM, status);
  image_expect_status(status, 4'b0000, "program the first page");
  image_command(24'h01_0F80, FLASH_PROGRAM, status);
  image_expect_status(status, 4'b0000, "program the last page");
  image_expect_page(32'h01_0000, 256, "first page");
  image_expect_page(32'h01_0F00, 256, "last page");
  image_expect_range(32'h01_0100, 4096 - 512, 0, 1, "rest of the sector");
  image_read_word(24'h01_0000, "first page read back");
  image_read_word(24'h01_00FC, "first page read back");
  image_read_word(24'h01_0F00, "last page read back");
  image_read_word(24'h01_0FFC, "last page read back");
  $display("[%0t] image: sector 010000 programmed and read back", $time);

  // the larger erases on the primary
  image_fill(32'h02_0000 - 4, 32768 + 8, 3);
  image_command(24'h02_7FFF, FLASH_ERASE_32K, status);
  image_expect_status(status, 4'b0000, "erase 32 KB");
  image_expect_range(32'h02_0000, 32768, 3, 1, "erased 32 KB block");
  image_expect_range(32'h02_0000 - 4, 4, 3, 0, "byte below the 32 KB block");
  image_expect_range(32'h02_8000, 4, 3, 0, "byte above the 32 KB block");
  image_fill(32'h03_0000 - 4, 65536 + 8, 4);
  image_command(24'h03_8000, FLASH_ERASE_64K, status);
  image_expect_status(status, 4'b0000, "erase 64 KB");
  image_expect_range(32'h03_0000, 65536, 4, 1, "erased 64 KB block");
  image_expect_range(32'h03_0000 - 4, 4, 4, 0, "byte below the 64 KB block");
  image_expect_range(32'h04_0000, 4, 4, 0, "byte above the 64 KB block");
  $display("[%0t] image: 32 KB and 64 KB blocks erased", $time);

  // the golden image, the alternate copy and the jump sector are refused
  image_fill(32'h80_0000, 256, 5);
  image_fill(32'hFF_EF00, 256, 6);
  image_fill(32'hFF_FF00, 256, 7);
  image_expect_refused(24'h80_0000, FLASH_PROGRAM, "program the first golden page");
  image_expect_refused(24'h80_0FFF, FLASH_ERASE_4K, "erase 4 KB at the golden start");
  image_expect_refused(24'h80_0000, FLASH_ERASE_32K, "erase 32 KB at the golden start");
  image_expect_refused(24'h80_0000, FLASH_ERASE_64K, "erase 64 KB at the golden start");
  image_expect_refused(24'hC0_0000, FLASH_ERASE_64K, "erase 64 KB of the alternate copy");
  image_expect_refused(24'hFF_EF00, FLASH_PROGRAM, "program the last protected page");
  image_expect_refused(24'hFF_E000, FLASH_ERASE_4K, "erase 4 KB below the jump sector");
  image_expect_refused(24'hFF_FF00, FLASH_PROGRAM, "program the jump record");
  image_expect_refused(24'hFF_F000, FLASH_ERASE_4K, "erase 4 KB of the jump sector");
  image_expect_refused(24'hFF_8000, FLASH_ERASE_32K, "erase 32 KB holding the jump sector");
  image_expect_refused(24'hFF_0000, FLASH_ERASE_64K, "erase 64 KB holding the jump sector");
  image_expect_refused(24'h00_0000, 7, "unknown command 7");
  image_expect_range(32'h80_0000, 256, 5, 0, "golden start");
  image_expect_range(32'hFF_EF00, 256, 6, 0, "last protected page");
  image_expect_range(32'hFF_FF00, 256, 7, 0, "jump record");

  // a good command clears the refused flag
  image_read_word(24'hFF_FF00, "jump record read");

  // a command while busy is rejected, and writes to the address and page are ignored
  image_fill(32'h05_0000, 16, 8);
  log_size = flash.log.size();
  operations = flash.operations;
  write_register(REG_FLASH_ADDRESS, 32'h05_0000);
  write_register(REG_FLASH_COMMAND, FLASH_ERASE_64K);
  read_register(REG_FLASH_STATUS, status);
  if (!status[0])
    report_error($sformatf("FLASH_STATUS %h: the 64 KB erase is not busy", status));
  write_register(REG_FLASH_ADDRESS, 32'h06_0000);
  write_register(REG_FLASH_PAGE + 3, 32'h1234_5678);
  write_register(REG_FLASH_COMMAND, FLASH_READ);
  read_register(REG_FLASH_STATUS, status);
  image_expect_status(status, 4'b0101, "command while busy");
  expect_register(REG_FLASH_ADDRESS, 32'hFFFF_FFFF, 32'h05_0000, "FLASH_ADDRESS written while busy");
  expect_register(REG_FLASH_PAGE + 3, 32'hFFFF_FFFF, page_word(3), "FLASH_PAGE written while busy");
  image_wait(status);
  image_expect_status(status, 4'b0100, "after the busy erase");
  if (flash.operations != operations + 1 || flash.log.size() != log_size + 2)
    report_error($sformatf("%0d operations and %0d log lines for one erase",
                           flash.operations - operations, flash.log.size() - log_size));
  image_expect_range(32'h05_0000, 16, 8, 1, "erased block");
  image_read_word(24'h05_0000, "read after the busy erase");
  $display("[%0t] image: command while busy rejected", $time);

  // management reset in the middle of a byte: the program is not run
  image_command(24'h06_0000, FLASH_ERASE_4K, status);
  operations = flash.operations;
  image_reset_in_program(24'h06_0000, 8 * 100 + 4, 0, "management reset inside a program byte");
  if (flash.operations != operations)
    report_error("the program cut inside a byte was run");
  image_expect_page(32'h06_0000, 0, "page after a reset inside a byte");

  // management reset between bytes: the bytes sent are programmed
  image_reset_in_program(24'h06_0100, 8 * 60, 0, "management reset between program bytes");
  if (flash.operations != operations + 1)
    report_error("the program cut between bytes was not run");
  image_expect_page(32'h06_0100, 60, "page after a reset between bytes");
  image_read_word(24'h06_0138, "read after a reset between bytes");

  // board reset just after the rising clock of a byte's last bit
  image_reset_in_program(24'h06_0200, 8 * 30, 1, "board reset after the last bit of a program byte");
  if (flash.operations != operations + 2)
    report_error("the program cut after a whole byte was not run");
  image_expect_page(32'h06_0200, 30, "page after a board reset");

  // the page buffer survives, so the program can be repeated
  image_command(24'h06_0000, FLASH_PROGRAM, status);
  image_expect_status(status, 4'b0000, "program after the resets");
  image_expect_page(32'h06_0000, 256, "page programmed after the resets");
  $display("[%0t] image: management resets inside a program checked", $time);

  // management reset while an erase runs: the next command waits for it
  image_fill(32'h07_0000, 16, 9);
  write_register(REG_FLASH_ADDRESS, 32'h07_0000);
  write_register(REG_FLASH_COMMAND, FLASH_ERASE_64K);
  `WAIT_FOR(flash.busy(), 50, "the erase to start")
  image_management_reset("management reset during an erase", 0, 0);
  if (!flash.busy())
    report_error("the erase ended before the reset test could use it");
  log_size = flash.log.size();
  image_read_word(24'h07_0000, "read after a reset during an erase");
  for (int index = log_size; index < flash.log.size(); index++)
    if (flash.log[index] != "read 4 bytes at 070000")
      report_error($sformatf("after the reset the flash saw: %s", flash.log[index]));
  if (flash.log.size() != log_size + 1)
    report_error($sformatf("%0d flash commands for one read", flash.log.size() - log_size));
  `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to come back")
  $display("[%0t] image: read after a reset waits for the erase", $time);
endtask

task automatic run_image_tests(input string name, output bit found);
  found = 1;
  case (name)
    "image_update": test_image_update();
    default: found = 0;
  endcase
endtask
