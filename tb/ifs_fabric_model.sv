// Fabric memory model
module ifs_fabric_model
  import ifs_tb_pkg::*;
(
  input  logic         clk,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [39:0]  req_addr,
  output logic         rsp_valid,
  output logic         rsp_err,
  output logic [127:0] rsp_data
);

  typedef struct {
    logic [39:0] addr;
    longint due;
    bit err;
    bit hang;
  } read_t;

  logic [127:0] memory [logic [35:0]];
  read_t reads [$];
  longint last_due;

  // Settings
  bit enable;
  bit ready_gaps;
  int latency_min;
  int latency_max;
  int error_at;
  int hang_at;
  int late_at;
  int late_cycles;
  bit hung;
  logic [39:0] window_low;
  logic [39:0] window_high;
  logic [39:0] copy_low;
  logic [39:0] copy_high;

  // Figures
  int requests;
  int responses;
  int errors_sent;
  bit first_seen;
  logic [39:0] first_addr;

  initial begin
    enable = 0;
    ready_gaps = 0;
    latency_min = 1;
    latency_max = 8;
    error_at = -1;
    hang_at = -1;
    late_at = -1;
    late_cycles = 0;
    hung = 0;
    window_low = '0;
    window_high = '0;
    copy_low = '0;
    copy_high = '0;
    first_seen = 0;
    first_addr = '0;
    requests = 0;
    responses = 0;
    errors_sent = 0;
    last_due = 0;
    req_ready = 0;
    rsp_valid = 0;
    rsp_err = 0;
    rsp_data = '0;
  end

  task automatic load_pattern_set(logic [39:0] base);
    memory.delete();
    for (int w = 0; w < pattern_words(); w++) begin
      memory[base[39:4] + 36'(w)] = pattern_word(w);
    end
    window_low = base;
    window_high = base + 40'(16 * pattern_words());
    copy_low = '0;
    copy_high = '0;
  endtask

  // Place a second copy of the pattern set, so that a service may read from either base
  task automatic copy_pattern_set(logic [39:0] base);
    for (int w = 0; w < pattern_words(); w++) begin
      memory[base[39:4] + 36'(w)] = pattern_word(w);
    end
    copy_low = base;
    copy_high = base + 40'(16 * pattern_words());
  endtask

  // Drop every read still queued, as after a lost transaction
  task automatic flush();
    reads.delete();
    hung = 0;
  endtask

  always @(posedge clk) begin
    longint now;
    read_t entry;
    int latency;
    now = cycle;

    // Accept a request
    if (enable && req_valid && req_ready) begin
      if (checking && (req_addr[3:0] != 4'h0 || ((req_addr < window_low || req_addr >= window_high)
                                                  && (req_addr < copy_low || req_addr >= copy_high)))) begin
        bench_fail($sformatf("fabric read at %010x outside the pattern set", req_addr));
      end
      if (!first_seen) begin
        first_addr = req_addr;
        first_seen = 1;
      end
      latency = latency_min + int'($urandom % (latency_max - latency_min + 1));
      entry.addr = req_addr;
      entry.due = now + latency;
      if (entry.due <= last_due) begin
        entry.due = last_due + 1;
      end
      entry.err = (requests == error_at);
      entry.hang = (requests == hang_at);
      if (requests == late_at) begin
        entry.due = entry.due + late_cycles;
      end
      last_due = entry.due;
      reads.push_back(entry);
      requests++;
    end
    req_ready <= enable && (!ready_gaps || ($urandom % 3) != 0);

    // Return the oldest read in order
    rsp_valid <= 0;
    rsp_err <= 0;
    if (reads.size() > 0 && reads[0].hang) begin
      hung = 1;
    end
    if (reads.size() > 0 && !reads[0].hang && reads[0].due <= now) begin
      entry = reads.pop_front();
      rsp_valid <= 1;
      rsp_err <= entry.err;
      if (entry.err) begin
        errors_sent++;
      end
      if (memory.exists(entry.addr[39:4])) begin
        rsp_data <= entry.err ? {4{32'hDEADBEEF}} : memory[entry.addr[39:4]];
      end else begin
        rsp_data <= '0;
      end
      responses++;
    end
  end

endmodule
