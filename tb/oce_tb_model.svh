// Cases from the reference model

  localparam logic [31:0] NONE = 32'hFFFF_FFFF;

  string case_directory = "tests/cases";
  logic [31:0] case_tracks [0:63];
  logic [31:0] case_solves [0:255];
  logic [31:0] case_passes [0:255];
  logic [7:0] case_alpha [0:254];
  logic [7:0] case_inverse [0:255];
  logic [255:0] case_beats [0:255];
  logic [511:0] case_llr [0:255];

  // Open a case file, or fail the run
  function automatic bit case_present(string name);
    int handle;
    handle = $fopen({case_directory, "/", name}, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s/%s cannot be read", case_directory, name));
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  function automatic bit read_beats(string name, int count);
    for (int i = 0; i < 256; i++)
      case_beats[i] = '1;
    if (!case_present(name))
      return 0;
    $readmemh({case_directory, "/", name}, case_beats);
    for (int i = 0; i < count; i++)
      if (case_beats[i] === '1) begin
        fail($sformatf("case file %s holds fewer than %0d beats", name, count));
        return 0;
      end
    return 1;
  endfunction

  function automatic bit read_llr(string name);
    for (int i = 0; i < 256; i++)
      case_llr[i] = '1;
    if (!case_present(name))
      return 0;
    $readmemh({case_directory, "/", name}, case_llr);
    if (case_llr[255] === '1) begin
      fail($sformatf("case file %s holds fewer than 256 beats", name));
      return 0;
    end
    return 1;
  endfunction

  function automatic sector_c beats_sector(int first);
    sector_c result = new();
    for (int k = 0; k < SECTOR_BEATS; k++)
      result.b[k] = case_beats[first + k];
    return result;
  endfunction

  function automatic llr_c file_llr();
    llr_c result = new();
    for (int m = 0; m < LLR_BEATS; m++)
      result.b[m] = case_llr[m];
    return result;
  endfunction

  function automatic int tag_name(logic [31:0] tag);
    if (tag[13:12] == 2'(KIND_P))
      return NAME_P;
    if (tag[13:12] == 2'(KIND_Q))
      return NAME_Q;
    return int'(tag[9:0]);
  endfunction

  function automatic bit same_list(int first [$], int second [$]);
    if (first.size() != second.size())
      return 0;
    foreach (first[i])
      if (first[i] != second[i])
        return 0;
    return 1;
  endfunction

  // Decide whether a set of data failures and parity flags fits the table
  function automatic bit list_fits(int names [$]);
    int data [$];
    bit p_failed = 0;
    bit q_failed = 0;
    foreach (names[i])
      if (names[i] == NAME_P)
        p_failed = 1;
      else if (names[i] == NAME_Q)
        q_failed = 1;
      else
        data.push_back(names[i]);
    if (data.size() == 0)
      return 1;
    if (data.size() == 1)
      return !(p_failed && q_failed);
    if (data.size() == 2)
      return !p_failed && !q_failed && weight(data[0]) != weight(data[1]);
    return 0;
  endfunction

  // Check the bench's arithmetic and generators against the model's tables
  task automatic model_tables();
    sector_c data;
    llr_c llrs;
    phase("GF(2^8) tables and the data generators against the model");
    if (case_present("gf_alpha_power.hex")) begin
      $readmemh({case_directory, "/gf_alpha_power.hex"}, case_alpha);
      for (int p = 0; p < 255; p++)
        if (case_alpha[p] !== gf_alpha_power(p))
          fail($sformatf("alpha^%0d: bench %h, model %h", p, gf_alpha_power(p), case_alpha[p]));
    end
    if (case_present("gf_inverse.hex")) begin
      $readmemh({case_directory, "/gf_inverse.hex"}, case_inverse);
      for (int v = 0; v < 256; v++)
        if (case_inverse[v] !== gf_inverse(8'(v)))
          fail($sformatf("inverse of %h: bench %h, model %h", v, gf_inverse(8'(v)), case_inverse[v]));
      for (int v = 1; v < 256; v++)
        if (gf_multiply(8'(v), case_inverse[v]) !== 8'h01)
          fail($sformatf("model inverse of %h does not multiply to 1", v));
    end
    data = data_sector(1, 0, KIND_DATA, 0);
    if (read_beats("datagen_data.hex", SECTOR_BEATS) && !data.equals(beats_sector(0)))
      fail("data generator differs from the model's datagen_data.hex");
    llrs = llr_sector(1, 0, 0, 0, data);
    if (read_llr("datagen_llr.hex") && !llrs.equals(file_llr()))
      fail("LLR generator differs from the model's datagen_llr.hex");
  endtask

  track_c model_tracks [$];
  bit solve_covered [16];

  // Write each track and compare its emission with the model's P and Q
  task automatic model_write_tracks();
    int count;
    count = 0;
    for (int i = 0; i < 64; i++)
      case_tracks[i] = NONE;
    if (!case_present("tracks.hex"))
      return;
    $readmemh({case_directory, "/tracks.hex"}, case_tracks);
    while (count < 16 && case_tracks[4 * count] !== NONE)
      count++;
    if (count == 0)
      fail("tracks.hex lists no track");
    for (int t = 0; t < count; t++) begin
      track_c track;
      int c;
      sector_c p;
      sector_c q;
      c = int'(case_tracks[4 * t + 1]);
      track = new(int'(case_tracks[4 * t]), c, int'(case_tracks[4 * t + 2]));
      model_tracks.push_back(track);
      phase($sformatf("model track %0d: seed %0d context %0d, %0d sectors", t, track.seed, c,
                      track.count));
      if (!read_beats($sformatf("track%0d_p.hex", t), SECTOR_BEATS))
        continue;
      p = beats_sector(0);
      if (!read_beats($sformatf("track%0d_q.hex", t), SECTOR_BEATS))
        continue;
      q = beats_sector(0);
      if (!track.p.equals(p))
        fail($sformatf("scoreboard P of model track %0d differs from track%0d_p.hex", t, t));
      if (!track.q.equals(q))
        fail($sformatf("scoreboard Q of model track %0d differs from track%0d_q.hex", t, t));
      if (p.is_zero())
        fail($sformatf("track%0d_p.hex is all zero, so its emission checks no P accumulation", t));
      model_parity[c].push_back(p);
      model_parity[c].push_back(q);
      open_write(c);
      void'(write_track(c, track, 0, track.count - 1));
      close_track(c, track.count);
    end
    drain("emission of the model tracks", 400000);
    foreach (parity_log[i])
      if (absent(parity_log[i].model))
        fail($sformatf("%s was not compared with the model", parity_log[i].what));
  endtask

  // Start a recovery with every slot free
  task automatic model_recovery(int c, track_c track, int failures [$]);
    int previous;
    for (int k = 0; k < 4; k++)
      if (ctx_mode[k] == MODE_SOFT || ctx_mode[k] == MODE_RECOVER || ctx_mode[k] == MODE_LOST)
        command(command_word(OP_RELEASE, k));
    previous = status_seen[ST_SYNDROMES_COMPLETE][c];
    begin_recovery(c, track, failures);
    void'(stream_good(c, track, failures));
    if (!list_fits(failures))
      wait_status(ST_SYNDROMES_COMPLETE, c, previous, $sformatf("syndromes of context %0d", c),
                  400000);
  endtask

  function automatic int solve_record_count();
    int count = 0;
    while (count < 16 && case_solves[16 * count] !== NONE)
      count++;
    return count;
  endfunction

  // Check one solve record's coefficients and data, and queue its files for the DUT check
  function automatic bit model_solve_expect(int r, int c, track_c track, int remaining [$]);
    int data [$];
    bit p_open;
    int rows;
    p_open = 0;
    foreach (remaining[i])
      if (remaining[i] == NAME_P)
        p_open = 1;
      else if (remaining[i] >= 0)
        data.push_back(remaining[i]);
    rows = int'(case_solves[16 * r + 8]);
    if (rows != data.size()) begin
      fail($sformatf("solve %0d: model rebuilds %0d sectors, the scoreboard %0d", r, rows, data.size()));
      return 0;
    end
    if (rows == 0)
      return 1;
    if (!read_beats($sformatf("solve%0d_rebuilt.hex", r), rows * SECTOR_BEATS))
      return 0;
    for (int i = 0; i < rows; i++) begin
      logic [7:0] a;
      logic [7:0] b;
      logic [31:0] row_tag;
      logic [31:0] row_ab;
      sector_c rebuilt;
      solve_coefficients(data, p_open, i, a, b);
      row_tag = case_solves[16 * r + 9 + 2 * i];
      row_ab = case_solves[16 * r + 10 + 2 * i];
      if (tag_name(row_tag) != data[i])
        fail($sformatf("solve %0d row %0d: model rebuilds %0d, the scoreboard %0d", r, i,
                       tag_name(row_tag), data[i]));
      if (row_ab[15:8] !== a || row_ab[7:0] !== b)
        fail($sformatf("solve %0d row %0d: model coefficients %h %h, scoreboard %h %h", r, i,
                       row_ab[15:8], row_ab[7:0], a, b));
      rebuilt = beats_sector(i * SECTOR_BEATS);
      if (!rebuilt.equals(track.data[data[i]]))
        fail($sformatf("solve %0d row %0d: model rebuilt sector differs from the generator's", r, i));
      model_rebuilt[c].push_back(rebuilt);
    end
    return 1;
  endfunction

  // Work the pass records, sharing a recovery while its slots allow
  task automatic model_passes();
    int count;
    int current_track;
    int current_failures [$];
    int loaded [4];
    bit retired_any;
    count = 0;
    current_track = -1;
    retired_any = 0;
    for (int s = 0; s < 4; s++)
      loaded[s] = -1;
    while (count < 16 && case_passes[16 * count] !== NONE)
      count++;
    if (count == 0)
      fail("passes.hex lists no pass");
    for (int r = 0; r < count; r++) begin
      int track_number;
      int failures [$];
      int slotted [$];
      int versions [4];
      int target;
      int retired;
      int c;
      bit reuse;
      track_c track;
      llr_c expected;
      track_number = int'(case_passes[16 * r]);
      for (int i = 0; i < int'(case_passes[16 * r + 1]); i++)
        failures.push_back(tag_name(case_passes[16 * r + 2 + i]));
      foreach (failures[i])
        if (failures[i] != NAME_Q)
          slotted.push_back(failures[i]);
      target = int'(case_passes[16 * r + 7]);
      retired = (case_passes[16 * r + 8] === NONE) ? -1 : int'(case_passes[16 * r + 8]);
      for (int s = 0; s < 4; s++)
        versions[s] = (case_passes[16 * r + 9 + s] === NONE) ? -1 : int'(case_passes[16 * r + 9 + s]);
      track = model_tracks[track_number];
      c = track.generator_context;
      phase($sformatf("model pass %0d: track %0d, %0d failures, target slot %0d, retired slot %0d",
                      r, track_number, failures.size(), target, retired));
      if (!read_llr($sformatf("pass%0d_extrinsic.hex", r)))
        continue;
      expected = file_llr();

      // Reuse the recovery unless a slot must be empty or one is already retired
      reuse = current_track == track_number && same_list(current_failures, failures) && !retired_any;
      for (int s = 0; s < slotted.size(); s++)
        if (versions[s] < 0 && loaded[s] >= 0)
          reuse = 0;
      if (!reuse) begin
        model_recovery(c, track, failures);
        current_track = track_number;
        current_failures = failures;
        retired_any = 0;
        for (int s = 0; s < 4; s++)
          loaded[s] = -1;
      end
      for (int s = 0; s < slotted.size(); s++)
        if (versions[s] >= 0 && loaded[s] != versions[s]) begin
          load_llr(s, track, slotted[s], versions[s]);
          loaded[s] = versions[s];
        end

      if (retired < 0) begin
        req_job job;
        job = queue_request(target);
        job.model = expected;
        wait_request(job);
        if (present(job.answer) && !job.answer.with_slot.equals(expected))
          fail($sformatf("scoreboard answer of model pass %0d differs from its file", r));
      end else begin
        int remaining [$];
        foreach (failures[i])
          if (failures[i] != slotted[retired])
            remaining.push_back(failures[i]);
        retired_any = 1;
        if (!list_fits(remaining)) begin
          req_job job;
          decode(c, track, slotted[retired]);
          job = queue_request(target);
          job.model = expected;
          wait_request(job);
          if (present(job.answer) && !job.answer.with_slot.equals(expected))
            fail($sformatf("scoreboard answer of model pass %0d differs from its file", r));
        end else begin
          sector_job removal;
          req_job racer;
          llr_c kept;
          // The removal ends the soft passes, so the request races it
          kept = null;
          for (int k = 0; k < r; k++) begin
            int earlier [$];
            bit same_versions;
            same_versions = 1;
            for (int i = 0; i < int'(case_passes[16 * k + 1]); i++)
              earlier.push_back(tag_name(case_passes[16 * k + 2 + i]));
            for (int s = 0; s < 4; s++)
              if (case_passes[16 * k + 9 + s] !== case_passes[16 * r + 9 + s])
                same_versions = 0;
            if (case_passes[16 * k + 8] === NONE && int'(case_passes[16 * k]) == track_number
                && int'(case_passes[16 * k + 7]) == target && same_list(earlier, failures)
                && same_versions) begin
              void'(read_llr($sformatf("pass%0d_extrinsic.hex", k)));
              kept = file_llr();
            end
          end
          for (int k = 0; k < solve_record_count(); k++) begin
            int solve_failures [$];
            for (int i = 0; i < int'(case_solves[16 * k + 1]); i++)
              solve_failures.push_back(tag_name(case_solves[16 * k + 2 + i]));
            if (int'(case_solves[16 * k]) == track_number && same_list(solve_failures, failures)
                && case_solves[16 * k + 6] == 1
                && tag_name(case_solves[16 * k + 7]) == slotted[retired]) begin
              if (model_solve_expect(k, c, track, remaining))
                solve_covered[k] = 1;
            end
          end
          removal = make_sector(name_kind(slotted[retired]), c, name_position(slotted[retired]),
                                track.sector_of(slotted[retired]));
          racer = new();
          racer.slot = target;
          racer.model = expected;
          racer.model_alternate = kept;
          if (retired == target) begin
            // A request for a slot already retiring has no specified outcome, so the pass leads
            racer.hold_until = 0;
            removal.hold_until = FOREVER;
            racer.release_sector = removal;
            racer.release_offset = 10;
          end else begin
            racer.hold_until = FOREVER;
            removal.release_request = racer;
            removal.release_offset = 3;
          end
          req_queue.push_back(racer);
          recovery_queue.push_back(removal);
          wait_request(racer);
          if (present(racer.answer)) begin
            if (!racer.answer.either || !racer.answer.without_slot.equals(expected))
              fail($sformatf("scoreboard answer without the retired slot differs from pass%0d_extrinsic.hex",
                             r));
            if (present(kept) && !racer.answer.with_slot.equals(kept))
              fail("scoreboard answer with the retired slot differs from the model's earlier pass");
          end
          drain($sformatf("solve after model pass %0d", r), 20000);
          if (model_rebuilt[c].size() != 0)
            fail($sformatf("model pass %0d: rebuilt sectors of the file were never compared", r));
          current_track = -1;
        end
      end
    end
  endtask

  // Work the solve records that no pass record covered
  task automatic model_solves();
    int count;
    count = solve_record_count();
    if (count == 0)
      fail("solves.hex lists no solve");
    for (int r = 0; r < count; r++) begin
      int failures [$];
      int remaining [$];
      int decoded;
      int track_number;
      track_c track;
      int c;
      if (solve_covered[r])
        continue;
      track_number = int'(case_solves[16 * r]);
      track = model_tracks[track_number];
      c = track.generator_context;
      for (int i = 0; i < int'(case_solves[16 * r + 1]); i++)
        failures.push_back(tag_name(case_solves[16 * r + 2 + i]));
      decoded = (case_solves[16 * r + 6] == 1) ? tag_name(case_solves[16 * r + 7]) : -1000;
      foreach (failures[i])
        if (failures[i] != decoded)
          remaining.push_back(failures[i]);
      phase($sformatf("model solve %0d: track %0d, %0d failures", r, track_number, failures.size()));
      if (!model_solve_expect(r, c, track, remaining))
        continue;
      model_recovery(c, track, failures);
      if (decoded != -1000)
        decode(c, track, decoded);
      drain($sformatf("model solve %0d", r), 400000);
      if (model_rebuilt[c].size() != 0)
        fail($sformatf("model solve %0d: %0d rebuilt sectors of the file were never compared", r,
                       model_rebuilt[c].size()));
    end
  endtask

  task automatic run_model_cases();
    void'($value$plusargs("cases=%s", case_directory));
    start(10, 800000);
    model_tables();
    model_write_tracks();
    for (int i = 0; i < 256; i++)
      case_passes[i] = NONE;
    for (int i = 0; i < 256; i++)
      case_solves[i] = NONE;
    if (case_present("solves.hex"))
      $readmemh({case_directory, "/solves.hex"}, case_solves);
    if (case_present("passes.hex")) begin
      $readmemh({case_directory, "/passes.hex"}, case_passes);
      model_passes();
    end
    model_solves();
  endtask
