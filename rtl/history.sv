module history (
  input  logic         clock,
  input  logic         hist_write,
  input  logic         hist_sram,
  input  logic [7:0]   hist_addr,
  input  logic [127:0] hist_data,
  input  logic         read_valid,
  input  logic [10:0]  read_address,
  output logic [31:0]  read_data,
  output logic         read_done
);

  logic         read_pending;
  logic         read_request;
  logic         read_blocked;
  logic         read_issue;
  logic [1:0]   sram_write;
  logic [1:0]   sram_enable;
  logic [7:0]   sram_address [2];
  logic [127:0] sram_read_data [2];
  logic [127:0] read_word;

  // read waits out a write to the same sram
  // the pending flag and read_done have no reset, because both clear in any cycle without
  // hist_write or read_valid, which the packer and reg_block hold low during core reset
  assign read_request = read_valid | read_pending;
  assign read_blocked = hist_write & (hist_sram == read_address[10]);
  assign read_issue = read_request & ~read_blocked;

  always_ff @(posedge clock) begin
    read_pending <= read_request & read_blocked;
    read_done <= read_issue;
  end

  // sram ports
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      sram_write[index] = hist_write & (hist_sram == index[0]);
      sram_enable[index] = sram_write[index] | (read_issue & (read_address[10] == index[0]));
      sram_address[index] = sram_write[index] ? hist_addr : read_address[9:2];
    end
  end

  history_sram u_sram_0 (
    .clock(clock),
    .enable(sram_enable[0]),
    .write(sram_write[0]),
    .address(sram_address[0]),
    .write_data(hist_data),
    .read_data(sram_read_data[0])
  );

  history_sram u_sram_1 (
    .clock(clock),
    .enable(sram_enable[1]),
    .write(sram_write[1]),
    .address(sram_address[1]),
    .write_data(hist_data),
    .read_data(sram_read_data[1])
  );

  // part select
  // read_address is held by the register port until read_done
  assign read_word = sram_read_data[read_address[10]];
  assign read_data = read_word[32*read_address[1:0] +: 32];

endmodule
