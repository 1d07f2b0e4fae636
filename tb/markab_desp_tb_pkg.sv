// Common state of the Markab-DESP testbench: results, SRAM access log and its monitors
package markab_desp_tb_pkg;

  localparam int SAMPLES = 8192;
  localparam int PAIRS   = 4096;

  localparam int ROLE_NONE  = 0;
  localparam int ROLE_FRAME = 1;
  localparam int ROLE_FFT   = 2;
  localparam int ROLE_TABLE = 3;

  // Every variable has an initializer, because a run may start from random
  // values (+verilator+rand+reset+2) and only the design should see them.
  real period_ns   = 9.52;
  int  error_count = 0;
  int  check_count = 0;
  bit  checks_on   = 1'b0;

  // Results

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("BENCH FAIL %s", message);
    end else if (error_count == 41) begin
      $display("BENCH FAIL (further failures are counted but not printed)");
    end
  endfunction

  function automatic void check(bit condition, string message);
    check_count++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic void note(string message);
    $display("BENCH NOTE %s", message);
  endfunction

  // Index of the last rising edge of core_clk at or before now, the first being 0
  function automatic longint cycle_now();
    return longint'($floor($realtime / period_ns - 0.5 + 1.0e-6));
  endfunction

  // SRAM registry

  string  sram_name   [$];
  int     sram_words  [$];
  int     sram_role   [$];
  int     sram_bank   [$];
  longint sram_reads  [$];
  longint sram_writes [$];
  int     frame_bank_id [8] = '{default: -1};
  int     frame_banks_found = 0;

  function automatic int sram_register(string name, int words);
    sram_name.push_back(name);
    sram_words.push_back(words);
    sram_role.push_back(words == 256 ? ROLE_TABLE : ROLE_NONE);
    sram_bank.push_back(-1);
    sram_reads.push_back(0);
    sram_writes.push_back(0);
    return sram_name.size() - 1;
  endfunction

  function automatic int table_sram_count();
    int count = 0;
    foreach (sram_role[i]) begin
      if (sram_role[i] == ROLE_TABLE) count++;
    end
    return count;
  endfunction

  // SRAM access log, filled by the models at each rising edge and emptied
  // by process_cycle() at the falling edge that follows

  typedef struct {
    int          id;
    longint      cycle;
    bit          write;
    int          addr;
    logic [3:0]  mask;
    logic [31:0] data;
  } access_t;

  access_t pending [$];

  function automatic void sram_access(int id, bit write, int addr, logic [3:0] mask, logic [31:0] data);
    access_t entry;
    entry.id    = id;
    entry.cycle = cycle_now();
    entry.write = write;
    entry.addr  = addr;
    entry.mask  = mask;
    entry.data  = data;
    pending.push_back(entry);
    if (write) begin
      sram_writes[id]++;
    end else begin
      sram_reads[id]++;
    end
  endfunction

  function automatic void sram_collision(string name, int addr);
    fail($sformatf("%s: read and write of word %0d in one cycle", name, addr));
  endfunction

  function automatic bit sram_checks_on();
    return checks_on;
  endfunction

  // Samples sent on the west port, by their index in the frame

  logic [15:0] sent_sample [SAMPLES];
  bit          sent_valid  [SAMPLES];
  logic [31:0] frame_pair  [PAIRS];
  bit          frame_pair_written [PAIRS];
  longint      ingest_writes = 0;

  function automatic void note_sample(int index, logic [15:0] data);
    if (index >= 0 && index < SAMPLES) begin
      sent_sample[index] = data;
      sent_valid[index]  = 1'b1;
    end
  endfunction

  function automatic void forget_samples();
    for (int n = 0; n < SAMPLES; n++) begin
      sent_valid[n] = 1'b0;
    end
    for (int m = 0; m < PAIRS; m++) begin
      frame_pair_written[m] = 1'b0;
    end
    ingest_writes = 0;
  endfunction

  // Lane read streams
  //
  // A lane reads one sample a cycle, so it reads each word twice in a row and
  // then moves to the next bank. A stream whose first word was read once is
  // unresolved until the next cycle shows whether it began on half 0 or 1.

  typedef struct {
    longint start;
    int     start_sample;
    int     pair;
    int     half;
    longint last;
  } stream_t;

  stream_t streams [$];
  longint  last_read       [SAMPLES];
  longint  stream_start_at [SAMPLES];
  longint  pass_first      [$];
  longint  lane_stream_max    = 0;
  int      lane_stream_count  = 0;
  int      lane_stream_odd    = 0;

  // Write-back and transforms

  longint writeback_max   = -1;
  longint writeback_min   = 1 << 30;
  longint writeback_count = 0;

  longint transform_first [int];
  longint transform_last  [int];
  int     transform_reads [int];
  longint last_multi_write = -1000;
  longint fft_max   = -1;
  longint fft_min   = 1 << 30;
  int     fft_count = 0;

  // Symbol latency, measured at the east port against the lane streams

  longint latency_max   = -1;
  longint latency_min   = 1 << 30;
  int     latency_count = 0;

  // First FFT macro access of a frame, which ends the configuration copy
  longint first_fft_access = -1;

  // Table writes by the engine, for the AHB collision check

  longint table_write_cycle [$];

  function automatic void reset_tracking();
    for (int n = 0; n < SAMPLES; n++) begin
      last_read[n]       = -1;
      stream_start_at[n] = -1;
    end
    streams.delete();
    pass_first.delete();
    lane_stream_max   = 0;
    lane_stream_count = 0;
    lane_stream_odd   = 0;
    writeback_max     = -1;
    writeback_min     = 1 << 30;
    writeback_count   = 0;
    transform_first.delete();
    transform_last.delete();
    transform_reads.delete();
    fft_max       = -1;
    fft_min       = 1 << 30;
    fft_count     = 0;
    latency_max   = -1;
    latency_min   = 1 << 30;
    latency_count = 0;
    table_write_cycle.delete();
    first_fft_access = -1;
  endfunction

  function automatic void init();
    forget_samples();
    reset_tracking();
  endfunction

  // Frame bank classification
  //
  // Ingest writes the pair {sample 2m+1, sample 2m} to bank m mod 8, word
  // m >> 3. The first 512-word macro that writes a pair of sent samples at the
  // right word is that bank. Once all eight are known the others are the FFT
  // engine's.

  function automatic void classify_write(access_t entry);
    int candidates = 0;
    int found      = -1;
    if (sram_words[entry.id] != 512 || entry.mask != 4'b1111) begin
      return;
    end
    for (int bank = 0; bank < 8; bank++) begin
      int m = entry.addr * 8 + bank;
      if (sent_valid[2 * m] && sent_valid[2 * m + 1] &&
          entry.data == {sent_sample[2 * m + 1], sent_sample[2 * m]}) begin
        candidates++;
        found = bank;
      end
    end
    if (candidates != 1) begin
      return;
    end
    if (frame_bank_id[found] >= 0) begin
      fail($sformatf("%s and %s both hold frame bank %0d", sram_name[frame_bank_id[found]],
                     sram_name[entry.id], found));
      return;
    end
    frame_bank_id[found]   = entry.id;
    sram_role[entry.id]    = ROLE_FRAME;
    sram_bank[entry.id]    = found;
    frame_banks_found++;
    if (frame_banks_found == 8) begin
      foreach (sram_role[i]) begin
        if (sram_role[i] == ROLE_NONE) sram_role[i] = ROLE_FFT;
      end
    end
  endfunction

  function automatic bit roles_known();
    return frame_banks_found == 8;
  endfunction

  // Frame bank writes

  function automatic void frame_write(access_t entry);
    int m    = entry.addr * 8 + sram_bank[entry.id];
    int half;
    int n;
    if (entry.mask == 4'b1111) begin
      ingest_writes++;
      if (!(sent_valid[2 * m] && sent_valid[2 * m + 1])) begin
        fail($sformatf("ingest wrote pair %0d before both of its samples were sent", m));
      end else if (entry.data != {sent_sample[2 * m + 1], sent_sample[2 * m]}) begin
        fail($sformatf("ingest wrote %08h to pair %0d, samples sent %04h %04h", entry.data, m,
                       sent_sample[2 * m + 1], sent_sample[2 * m]));
      end
      frame_pair[m]         = entry.data;
      frame_pair_written[m] = 1'b1;
      return;
    end
    if (entry.mask == 4'b0011) begin
      half = 0;
      frame_pair[m][15:0] = entry.data[15:0];
    end else if (entry.mask == 4'b1100) begin
      half = 1;
      frame_pair[m][31:16] = entry.data[31:16];
    end else begin
      fail($sformatf("frame bank %0d written with byte mask %b", sram_bank[entry.id], entry.mask));
      return;
    end
    n = 2 * m + half;
    if (last_read[n] < 0 || entry.cycle - last_read[n] > 64) begin
      fail($sformatf("residual of sample %0d written at cycle %0d with no read of it before",
                     n, entry.cycle));
      return;
    end
    begin
      longint delay = entry.cycle - last_read[n];
      if (delay > writeback_max) writeback_max = delay;
      if (delay < writeback_min) writeback_min = delay;
      writeback_count++;
    end
  endfunction

  // Stream tracking over the frame reads of one cycle

  function automatic void stream_read(int n, longint cycle);
    last_read[n] = cycle;
  endfunction

  function automatic void end_stream(stream_t s);
    longint length = s.last - s.start + 1;
    if (length < 1024) begin
      return;
    end
    lane_stream_count++;
    if (length > lane_stream_max) lane_stream_max = length;
    if (length != SAMPLES) begin
      lane_stream_odd++;
      if (lane_stream_odd <= 4) begin
        note($sformatf("lane read stream from sample %0d at cycle %0d has %0d reads",
                       s.start_sample, s.start, length));
      end
    end
    if (pass_first.size() == 0 || s.start > pass_first[$] + 512) begin
      pass_first.push_back(s.start);
    end else if (s.start < pass_first[$]) begin
      pass_first[$] = s.start;
    end
  endfunction

  function automatic void advance_streams(int pairs_read [$], longint cycle);
    bit      taken [$];
    stream_t kept  [$];
    foreach (pairs_read[i]) taken.push_back(1'b0);
    foreach (streams[k]) begin
      stream_t s       = streams[k];
      int      next    = (s.pair + 1) % PAIRS;
      int      matched = -1;
      foreach (pairs_read[i]) begin
        if (!taken[i] && matched < 0) begin
          if ((s.half != 1 && pairs_read[i] == s.pair) || (s.half != 0 && pairs_read[i] == next)) begin
            matched = i;
          end
        end
      end
      if (matched < 0) begin
        end_stream(s);
        continue;
      end
      taken[matched] = 1'b1;
      if (pairs_read[matched] == s.pair) begin
        // Same word again, so the stream is now on half 1
        if (s.half == 2) begin
          s.start_sample = 2 * s.pair;
          stream_read(s.start_sample, s.start);
          stream_start_at[s.start_sample] = s.start;
        end
        s.half = 1;
        stream_read(2 * s.pair + 1, cycle);
      end else begin
        if (s.half == 2) begin
          s.start_sample = 2 * s.pair + 1;
          stream_read(s.start_sample, s.start);
          stream_start_at[s.start_sample] = s.start;
        end
        s.pair = next;
        s.half = 0;
        stream_read(2 * s.pair, cycle);
      end
      s.last = cycle;
      kept.push_back(s);
    end
    foreach (pairs_read[i]) begin
      if (!taken[i]) begin
        stream_t s;
        s.start        = cycle;
        s.start_sample = -1;
        s.pair         = pairs_read[i];
        s.half         = 2;
        s.last         = cycle;
        kept.push_back(s);
      end
    end
    streams = kept;
  endfunction

  // Transform tracking
  //
  // A butterfly reads both work banks in one cycle, and nothing else in the
  // engine does that for long. Every pair of FFT macros gets a group of such
  // cycles; a group with gaps of at most 64 cycles and over 4,096 dual reads
  // is a transform. Its end is the last cycle within 64 cycles of its last
  // read in which two FFT macros were written together, because the product
  // step that may follow writes one element a cycle.

  function automatic void close_transforms(longint cycle);
    int done [$];
    foreach (transform_last[key]) begin
      if (cycle > transform_last[key] + 64) done.push_back(key);
    end
    foreach (done[i]) begin
      int key = done[i];
      if (transform_reads[key] >= 4096) begin
        if (transform_reads[key] != 5120) begin
          fail($sformatf("transform from cycle %0d has %0d butterfly read cycles, not 5120",
                         transform_first[key], transform_reads[key]));
        end
        if (last_multi_write > transform_last[key] && last_multi_write <= transform_last[key] + 64) begin
          longint length = last_multi_write - transform_first[key] + 1;
          fft_count++;
          if (length > fft_max) fft_max = length;
          if (length < fft_min) fft_min = length;
        end else begin
          fail($sformatf("transform from cycle %0d: no butterfly write found after its last read",
                         transform_first[key]));
        end
      end
      transform_first.delete(key);
      transform_last.delete(key);
      transform_reads.delete(key);
    end
  endfunction

  function automatic void fft_cycle(int ids_read [$], int writes, longint cycle);
    for (int i = 0; i < ids_read.size(); i++) begin
      for (int j = i + 1; j < ids_read.size(); j++) begin
        int low  = ids_read[i] < ids_read[j] ? ids_read[i] : ids_read[j];
        int high = ids_read[i] < ids_read[j] ? ids_read[j] : ids_read[i];
        int key  = low * 64 + high;
        if (!transform_last.exists(key)) begin
          transform_first[key] = cycle;
          transform_reads[key] = 0;
        end
        transform_last[key] = cycle;
        transform_reads[key]++;
      end
    end
    if (writes >= 2) begin
      last_multi_write = cycle;
    end
  endfunction

  // One cycle of SRAM traffic

  function automatic void process_cycle(longint cycle);
    int frame_pairs [$];
    int fft_reads   [$];
    int fft_writes  = 0;
    if (!checks_on) begin
      pending.delete();
      return;
    end
    close_transforms(cycle);
    foreach (pending[i]) begin
      access_t entry = pending[i];
      if (entry.write && sram_role[entry.id] == ROLE_NONE) begin
        classify_write(entry);
      end
      case (sram_role[entry.id])
        ROLE_FRAME: begin
          if (entry.write) begin
            frame_write(entry);
          end else begin
            frame_pairs.push_back(entry.addr * 8 + sram_bank[entry.id]);
          end
        end
        ROLE_FFT: begin
          if (first_fft_access < 0) first_fft_access = entry.cycle;
          if (entry.write) begin
            fft_writes++;
          end else begin
            fft_reads.push_back(entry.id);
          end
        end
        ROLE_TABLE: begin
          if (entry.write) table_write_cycle.push_back(entry.cycle);
        end
        default: ;
      endcase
    end
    pending.delete();
    advance_streams(frame_pairs, cycle);
    fft_cycle(fft_reads, fft_writes, cycle);
  endfunction

  // Latency of a symbol that became valid at the east port in a cycle, from
  // the read of its last sample by the lane that started at the user's phase

  function automatic void symbol_latency(longint valid_cycle, int phase, int index);
    longint start = stream_start_at[phase];
    longint read_cycle;
    longint latency;
    if (start < 0 || valid_cycle - start > SAMPLES + 512) begin
      fail($sformatf("symbol %0d of the user at phase %0d: no lane read stream starts there", index, phase));
      return;
    end
    read_cycle = start + 256 * index + 255;
    latency    = valid_cycle - read_cycle;
    latency_count++;
    if (latency > latency_max) latency_max = latency;
    if (latency < latency_min) latency_min = latency;
  endfunction

  function automatic void print_srams();
    foreach (sram_name[i]) begin
      note($sformatf("SRAM %s: role %0d bank %0d, %0d reads, %0d writes", sram_name[i], sram_role[i],
                     sram_bank[i], sram_reads[i], sram_writes[i]));
    end
  endfunction

  function automatic int pass_count();
    return pass_first.size();
  endfunction

  function automatic longint pass_cycles_max();
    longint longest = -1;
    for (int i = 1; i < pass_first.size(); i++) begin
      longint gap = pass_first[i] - pass_first[i - 1];
      if (gap < 16384 && gap > longest) longest = gap;
    end
    return longest;
  endfunction

  // Residual power of the frame buffer as the monitors last saw it

  function automatic real frame_power();
    real sum = 0.0;
    for (int m = 0; m < PAIRS; m++) begin
      for (int half = 0; half < 2; half++) begin
        logic [15:0] sample = frame_pair[m][16 * half +: 16];
        real i_part = $itor($signed(sample[7:0]));
        real q_part = $itor($signed(sample[15:8]));
        sum += i_part * i_part + q_part * q_part;
      end
    end
    return sum / SAMPLES;
  endfunction

endpackage
