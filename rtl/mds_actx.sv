// Above-context store

module mds_actx (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         core_port_reset,

  // engine ports, engine n in slice n
  input  logic [31:0]  rd_addr,
  input  logic [3:0]   rd_valid,
  output logic [3:0]   rd_ready,
  output logic [511:0] rdata,
  output logic [3:0]   rdata_valid,
  input  logic [3:0]   rdata_ready,
  input  logic [31:0]  wr_addr,
  input  logic [511:0] wr_data,
  input  logic [3:0]   wr_valid,
  output logic [3:0]   wr_ready
);

  // channels 0 to 3 are the engines' reads, 4 to 7 their writes
  localparam int ENGINES  = 4;
  localparam int CHANNELS = 2 * ENGINES;
  localparam int PAIRS    = CHANNELS * (CHANNELS - 1) / 2;

  // position of the order bit of channels i < j
  function automatic int pair_index(int i, int j);
    return i * CHANNELS - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // port handshakes
  logic [3:0]          read_accept;
  logic [3:0]          write_accept;
  logic [3:0]          rdata_taken;

  // channel registers at the pins
  logic [3:0]          read_waiting;
  logic [3:0]          read_waiting_next;
  logic [3:0]          read_outstanding;
  logic [3:0]          read_outstanding_next;
  logic [31:0]         read_addr;
  logic [3:0]          write_waiting;
  logic [3:0]          write_waiting_next;
  logic [31:0]         write_addr;
  logic [511:0]        write_data;

  // arbiter
  logic [CHANNELS-1:0] waiting;
  logic [CHANNELS-1:0] accept;
  logic [PAIRS-1:0]    earlier;
  logic [CHANNELS-1:0] oldest;
  logic [3:0]          write_blocked;
  logic [CHANNELS-1:0] grant;
  logic [3:0]          read_grant;
  logic [3:0]          write_grant;
  logic                any_read_grant;
  logic                any_write_grant;
  logic [7:0]          granted_read_addr;
  logic [1:0]          granted_engine;
  logic [7:0]          granted_write_addr;
  logic [127:0]        granted_write_data;
  logic                commit;

  // RAM front end beside the macro
  logic                req_valid;
  logic                req_write;
  logic [7:0]          req_addr;
  logic [1:0]          req_engine;
  logic [127:0]        req_wdata;
  logic                pending_valid;
  logic [7:0]          pending_addr;
  logic [127:0]        pending_data;
  logic [127:0]        ram_rdata;

  // read return
  logic                sample_valid;
  logic [7:0]          sample_addr;
  logic [1:0]          sample_engine;
  logic                forward_from_req;
  logic                forward_from_pending;
  logic                word_valid;
  logic [1:0]          word_engine;
  logic [127:0]        ram_word;
  logic [127:0]        forward_word;
  logic                forward_hit;
  logic [127:0]        result_word;
  logic [3:0]          deliver;

  // channel registers
  assign read_accept  = rd_valid & rd_ready;
  assign write_accept = wr_valid & wr_ready;
  assign rdata_taken  = rdata_valid & rdata_ready;

  assign read_waiting_next     = (read_waiting & ~read_grant) | read_accept;
  assign read_outstanding_next = (read_outstanding & ~rdata_taken) | read_accept;
  assign write_waiting_next    = (write_waiting & ~write_grant) | write_accept;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (read_accept[e]) begin
        read_addr[8*e +: 8] <= rd_addr[8*e +: 8];
      end
      if (write_accept[e]) begin
        write_addr[8*e +: 8]     <= wr_addr[8*e +: 8];
        write_data[128*e +: 128] <= wr_data[128*e +: 128];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_waiting     <= '0;
      read_outstanding <= '0;
      write_waiting    <= '0;
    end else begin
      read_waiting     <= read_waiting_next;
      read_outstanding <= read_outstanding_next;
      write_waiting    <= write_waiting_next;
    end
  end

  // keep a read channel closed until its data has been taken
  always_ff @(posedge clk) begin
    if (core_port_reset) begin
      rd_ready <= '0;
      wr_ready <= '0;
    end else begin
      rd_ready <= ~read_outstanding_next;
      wr_ready <= ~write_waiting_next;
    end
  end

  // acceptance order
  assign waiting = {write_waiting, read_waiting};
  assign accept  = {write_accept, read_accept};

  // record which of two channels was accepted first, the lower one on a tie
  always_ff @(posedge clk) begin
    for (int i = 0; i < CHANNELS; i++) begin
      for (int j = 0; j < CHANNELS; j++) begin
        if (j > i) begin
          if (accept[j]) begin
            earlier[pair_index(i, j)] <= 1'b1;
          end else if (accept[i]) begin
            earlier[pair_index(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // find the oldest waiting request
  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      oldest[i] = waiting[i];
      for (int j = 0; j < CHANNELS; j++) begin
        if (j < i) begin
          oldest[i] = oldest[i] & ~(waiting[j] & earlier[pair_index(j, i)]);
        end else if (j > i) begin
          oldest[i] = oldest[i] & ~(waiting[j] & ~earlier[pair_index(i, j)]);
        end
      end
    end
  end

  // Hold back a write to the word that the RAM reads in this cycle. The read
  // takes its forwarded data from req or the pending write one cycle later.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      write_blocked[e] = req_valid & ~req_write & (write_addr[8*e +: 8] == req_addr);
    end
  end

  assign grant           = oldest & ~{write_blocked, 4'b0000};
  assign read_grant      = grant[3:0];
  assign write_grant     = grant[7:4];
  assign any_read_grant  = |read_grant;
  assign any_write_grant = |write_grant;

  // select the granted request
  always_comb begin
    granted_read_addr  = '0;
    granted_write_addr = '0;
    granted_write_data = '0;
    for (int e = 0; e < ENGINES; e++) begin
      granted_read_addr  = granted_read_addr | (read_addr[8*e +: 8] & {8{read_grant[e]}});
      granted_write_addr = granted_write_addr | (write_addr[8*e +: 8] & {8{write_grant[e]}});
      granted_write_data = granted_write_data | (write_data[128*e +: 128] & {128{write_grant[e]}});
    end
  end

  assign granted_engine = {read_grant[3] | read_grant[2], read_grant[3] | read_grant[1]};

  // commit the pending write in any cycle without a read, a new write taking its place
  assign commit = pending_valid & ~any_read_grant;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      req_valid     <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      req_valid     <= any_read_grant | commit;
      pending_valid <= any_write_grant | (pending_valid & any_read_grant);
    end
  end

  always_ff @(posedge clk) begin
    req_write  <= commit;
    req_addr   <= any_read_grant ? granted_read_addr : pending_addr;
    req_engine <= granted_engine;
    req_wdata  <= pending_data;
    if (any_write_grant) begin
      pending_addr <= granted_write_addr;
      pending_data <= granted_write_data;
    end
  end

  mds_sram_256x128 u_actx_ram (
    .clk   (clk),
    .ce    (req_valid),
    .we    (req_write),
    .addr  (req_addr),
    .wdata (req_wdata),
    .rdata (ram_rdata)
  );

  // take the forwarded word from the write that meets the read in the data cycle
  assign forward_from_req     = req_write & (req_addr == sample_addr);
  assign forward_from_pending = pending_valid & (pending_addr == sample_addr);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sample_valid <= 1'b0;
      word_valid   <= 1'b0;
    end else begin
      sample_valid <= req_valid & ~req_write;
      word_valid   <= sample_valid;
    end
  end

  // capture RAM data on every edge, straight from the macro
  always_ff @(posedge clk) begin
    sample_addr   <= req_addr;
    sample_engine <= req_engine;
    word_engine   <= sample_engine;
    ram_word      <= ram_rdata;
    forward_word  <= forward_from_req ? req_wdata : pending_data;
    forward_hit   <= forward_from_req | forward_from_pending;
  end

  // return the word at the engine's pins
  assign result_word = forward_hit ? forward_word : ram_word;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      deliver[e] = word_valid & (word_engine == 2'(e));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (deliver[e]) begin
        rdata[128*e +: 128] <= result_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_port_reset) begin
      rdata_valid <= '0;
    end else begin
      rdata_valid <= deliver | (rdata_valid & ~rdata_ready);
    end
  end

endmodule
