// ============================================================================
// egress_port_observer.svh: octet parser and reassembly of one transmit port
// ============================================================================

class egress_port_observer;
  int           port;

  // Burst in progress
  bit           in_burst;
  octet_queue_t burst;
  bit           burst_error;
  int           error_position;
  real          burst_start;
  int           idle_cycles;
  bit           seen_burst;

  // Preempted frame being reassembled
  bit           partial_active;
  int           partial_index;
  int           partial_count;
  octet_queue_t partial;
  real          partial_start;
  int           partial_fragments;
  int           start_index;
  bit           start_index_known;

  // Utilization window
  bit           window_open;
  longint       window_cycles;
  longint       window_used;

  // Last burst, for the line-rate account
  real          last_start;
  bit           last_cut;
  int unsigned  last_id;
  int           last_offset;

  // Results and permissions
  observed_frame done[$];
  int unsigned  started[$];
  int           aborted;
  int           fragments_seen;
  int           express_seen;
  int           preemptable_seen;
  bit           allow_abort;
  bit           require_idle;
  longint       enable_cycles;

  // Burst log for directed cases
  bit           keep_log;
  real          log_start[$];
  real          log_end[$];
  int           log_kind[$];
  int           log_octets[$];
  int unsigned  log_id[$];

  function new(int port_number);
    port = port_number;
    idle_cycles = MIN_GAP_OCTETS;
    restart();
  endfunction

  // After either reset the next SMD-S index is 0
  function void restart();
    partial_active = 0;
    partial.delete();
    start_index = 3;
    start_index_known = 1;
    seen_burst = 0;
  endfunction

  function void sample(bit enable, bit error, byte unsigned data, real sampled_ns);
    if (require_idle)
      check(!enable && !error && data == 0,
            $sformatf("port %0d not idle in transmit reset (enable %0b error %0b data %02h)",
                      port, enable, error, data));

    if (enable) begin
      enable_cycles++;
      if (!in_burst) begin
        if (seen_burst && !allow_abort)
          check(idle_cycles >= MIN_GAP_OCTETS,
                $sformatf("port %0d interframe gap of %0d octets", port, idle_cycles));
        in_burst = 1;
        burst.delete();
        burst_error = 0;
        burst_start = sampled_ns;
      end
      burst.push_back(data);
      if (burst.size() == 26 && burst[6] == 8'h55 && (burst[7] == 8'hD5 || code_index(burst[7], 0) >= 0))
        started.push_back({burst[22], burst[23], burst[24], burst[25]});
      if (error && !burst_error) begin
        burst_error = 1;
        error_position = burst.size() - 1;
      end
    end else begin
      check(!error && data == 0,
            $sformatf("port %0d drives error %0b data %02h with enable low", port, error, data));
      if (in_burst) begin
        in_burst = 0;
        idle_cycles = 1;
        seen_burst = 1;
        finish_burst(sampled_ns);
      end else if (idle_cycles < 1000000) begin
        idle_cycles++;
      end
    end

    // The 12 octet times of gap after a burst count as used
    if (window_open) begin
      window_cycles++;
      if (enable || idle_cycles <= MIN_GAP_OCTETS)
        window_used++;
    end
  endfunction

  // The frame is named by the identifier at octets 14 to 17 of its first part
  function void note(int kind, octet_queue_t head, int octets, real end_ns);
    if (!keep_log)
      return;
    log_start.push_back(burst_start);
    log_end.push_back(end_ns);
    log_kind.push_back(kind);
    log_octets.push_back(octets);
    log_id.push_back(head.size() >= 18 ? {head[14], head[15], head[16], head[17]} : 0);
  endfunction

  function void reject(string reason);
    if (allow_abort)
      aborted++;
    else
      fail($sformatf("port %0d burst at %0.1f ns: %s", port, burst_start, reason));
    partial_active = 0;
  endfunction

  function void finish_burst(real end_ns);
    int count = burst.size();
    int leading = 0;
    octet_queue_t body;
    octet_queue_t trailer;
    bit [31:0] crc;
    bit [31:0] received;
    int index;

    last_start = burst_start;
    last_cut = 0;

    if (burst_error) begin
      if (!allow_abort)
        fail($sformatf("port %0d burst at %0.1f ns ends with error", port, burst_start));
      else
        check(error_position == count - 1 && burst[count - 1] == 8'h00,
              $sformatf("port %0d error octet is not a final 0x00", port));
      aborted++;
      partial_active = 0;
      return;
    end

    while (leading < count && burst[leading] == 8'h55)
      leading++;
    if (count < 8 + 4 + 4) begin
      reject($sformatf("only %0d octets", count));
      return;
    end
    for (int i = 8; i < count - 4; i++)
      body.push_back(burst[i]);
    for (int i = count - 4; i < count; i++)
      trailer.push_back(burst[i]);
    received = trailer_value(trailer);

    // Express frame
    if (leading == 7 && burst[7] == 8'hD5) begin
      if (received != crc32(body)) begin
        reject("express frame with bad FCS");
        return;
      end
      express_seen++;
      note(BURST_EXPRESS, body, body.size(), end_ns);
      emit(body, 0, 0, 1, burst_start, end_ns);
      return;
    end

    // Start of a preemptable frame
    index = code_index(burst[7], 0);
    if (leading == 7 && index >= 0) begin
      if (partial_active) begin
        fail($sformatf("port %0d starts a preemptable frame before the last one ended", port));
        partial_active = 0;
      end
      if (start_index_known)
        check(index == ((start_index + 1) & 3),
              $sformatf("port %0d SMD-S index %0d after %0d", port, index, start_index));
      start_index = index;
      start_index_known = 1;
      preemptable_seen++;
      crc = crc32(body);
      if (received == crc) begin
        note(BURST_WHOLE, body, body.size(), end_ns);
        emit(body, 1, index, 1, burst_start, end_ns);
      end else if (received == (crc ^ 32'hFFFF_0000)) begin
        note(BURST_FIRST, body, body.size(), end_ns);
        check_fragment(body.size(), 0);
        partial_active = 1;
        partial_index = index;
        partial_count = 0;
        partial = body;
        partial_start = burst_start;
        partial_fragments = 1;
        fragments_seen++;
        note_cut(body, 0);
      end else begin
        reject("preemptable start with neither FCS nor mCRC");
      end
      return;
    end

    // Continuation fragment
    index = code_index(burst[6], 1);
    if (leading == 6 && index >= 0) begin
      if (!partial_active) begin
        reject("continuation without a preempted frame");
        return;
      end
      check(index == partial_index,
            $sformatf("port %0d SMD-C index %0d for frame started with %0d", port, index, partial_index));
      check(burst[7] == smd_start_code(partial_count),
            $sformatf("port %0d fragment count octet %02h, expected %02h", port, burst[7],
                      smd_start_code(partial_count)));
      note(BURST_CONTINUATION, partial, body.size(), end_ns);
      foreach (body[i])
        partial.push_back(body[i]);
      partial_fragments++;
      fragments_seen++;
      crc = crc32(partial);
      if (received == crc) begin
        check(body.size() >= MIN_FRAGMENT_OCTETS,
              $sformatf("port %0d final fragment of %0d octets", port, body.size()));
        partial_active = 0;
        emit(partial, 1, partial_index, partial_fragments, partial_start, end_ns);
      end else if (received == (crc ^ 32'hFFFF_0000)) begin
        check_fragment(body.size(), 1);
        partial_count++;
        note_cut(partial, partial.size() - body.size());
      end else begin
        reject("continuation with neither FCS nor mCRC");
      end
      return;
    end

    reject($sformatf("unknown preamble (%0d x 55, then %02h %02h)", leading, burst[leading],
                     burst[7]));
  endfunction

  // A non-final fragment ends the burst, so the account can ask how far it
  // could have run before the TT start
  function void note_cut(octet_queue_t head, int offset);
    last_cut = 1;
    last_id = head.size() >= 18 ? {head[14], head[15], head[16], head[17]} : 0;
    last_offset = offset;
  endfunction

  function void check_fragment(int octets, bit continuation);
    check(octets >= MIN_FRAGMENT_OCTETS,
          $sformatf("port %0d non-final fragment of %0d octets", port, octets));
    check(octets % 4 == 0,
          $sformatf("port %0d fragment of %0d octets is not cut between words", port, octets));
  endfunction

  function void emit(octet_queue_t body, bit preemptable, int index, int fragments,
                     real first_ns, real end_ns);
    observed_frame frame;
    frame = new();
    frame.port = port;
    frame.octets = body;
    frame.preemptable = preemptable;
    frame.smd_index = index;
    frame.fragments = fragments;
    frame.first_octet_ns = first_ns;
    frame.end_ns = end_ns;
    done.push_back(frame);
  endfunction

  function real utilization();
    if (window_cycles == 0)
      return 0.0;
    return 100.0 * real'(window_used) / real'(window_cycles);
  endfunction
endclass
