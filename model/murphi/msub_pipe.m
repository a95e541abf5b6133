-- Multiply-subtract pipeline on the scatter buffer (lu_msub_pipe), one rule per clock cycle.
--
-- Values are abstracted to the number of the op that wrote them (0 for the value a row held
-- before the run), so every check is exact: an op that reads its row must see the value of the
-- last earlier op that wrote the row, in issue order.

const
  ROWS: 2;                  -- the two halves of one buffer word
  OPS: 4;
  SERVER_READS: 2;
  COLLISION_OLD: true;      -- a read and a write of one word at one edge return the old word
  UNKNOWN: OPS + 1;
  STALL_LIMIT: 2 + SERVER_READS;   -- two cycles behind a writer, one for each partial-sum read

type
  row_t: scalarset(ROWS);
  op_t: 1..OPS;
  count_t: 0..OPS;
  value_t: 0..UNKNOWN;
  server_count_t: 0..SERVER_READS;
  stall_t: 0..STALL_LIMIT;
  kind_t: enum { UPDATE, FIRST, WRITE, READ, FIRST_READ, UPDATE_READ };

  slot_t: record            -- op, row and kind are undefined while valid is false
    valid: boolean;
    op: op_t;
    kind: kind_t;
    row: row_t;
  end;

  check_t: record
    valid: boolean;
    expected: value_t;
  end;

var
  -- environment
  presented: count_t;       -- ops offered so far
  offer: slot_t;            -- op_valid with its op, held until taken
  server_reads: server_count_t;

  -- skid and issue
  skid: slot_t;
  issue: slot_t;
  stalled: stall_t;         -- cycles the op in issue has waited

  -- stages after issue
  read_stage: slot_t;
  wait_stage: slot_t;
  wait_base: value_t;
  align_stage: slot_t;
  align_base: value_t;
  align_forward: boolean;
  add_stage: slot_t;
  add_a: value_t;
  round_stage: slot_t;
  round_a: value_t;
  write_stage: slot_t;
  write_result: value_t;

  -- multiplier stages, holding the op whose operands they took (0 for none)
  multiply1: count_t;
  multiply2: count_t;
  product: count_t;

  -- scatter buffer word, its read register and the last write
  memory: array [row_t] of value_t;
  read_word: array [row_t] of value_t;
  upper_half: row_t;
  echo: slot_t;
  echo_value: value_t;

  -- reference
  last_writer: array [row_t] of count_t;
  expected: array [op_t] of value_t;
  in_flight_writes: array [row_t] of count_t;
  last_result: count_t;
  last_write: count_t;
  server_check: check_t;

function uses_old(kind: kind_t): boolean;
begin
  return kind = UPDATE | kind = READ | kind = UPDATE_READ;
end;

function writes(kind: kind_t): boolean;
begin
  return kind = UPDATE | kind = FIRST | kind = WRITE | kind = FIRST_READ | kind = UPDATE_READ;
end;

function returns(kind: kind_t): boolean;
begin
  return kind = READ | kind = FIRST_READ | kind = UPDATE_READ;
end;

function pass(kind: kind_t): boolean;
begin
  return kind = READ | kind = WRITE;
end;

procedure drop(var slot: slot_t);
begin
  undefine slot;
  slot.valid := false;
end;

-- The op in a stage writes its row
-- Copies a value that may be undefined
procedure move(var target: value_t; var source: value_t);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

function writer_at(slot: slot_t; row: row_t): boolean;
begin
  if !slot.valid then
    return false;
  end;
  return writes(slot.kind) & slot.row = row;
end;

function all_done(): boolean;
begin
  return presented = OPS & !offer.valid & !skid.valid & !issue.valid & !read_stage.valid
         & !wait_stage.valid & !align_stage.valid & !add_stage.valid & !round_stage.valid
         & !write_stage.valid;
end;

startstate
begin
  presented := 0;
  drop(offer);
  server_reads := 0;
  drop(skid);
  drop(issue);
  stalled := 0;
  drop(read_stage);
  drop(wait_stage);
  undefine wait_base;
  drop(align_stage);
  undefine align_base;
  align_forward := false;
  drop(add_stage);
  undefine add_a;
  drop(round_stage);
  undefine round_a;
  drop(write_stage);
  undefine write_result;
  multiply1 := 0;
  multiply2 := 0;
  product := 0;
  for r: row_t do
    memory[r] := 0;
    last_writer[r] := 0;
    in_flight_writes[r] := 0;
  end;
  undefine read_word;
  undefine upper_half;
  drop(echo);
  undefine echo_value;
  undefine expected;
  last_result := 0;
  last_write := 0;
  undefine server_check;
  server_check.valid := false;
end;

-- One clock cycle. The environment may offer a new op (op_valid) and the server may take the
-- read port (srv_valid) in it.
ruleset present: boolean; kind: kind_t; row: row_t; server: boolean; server_row: row_t do
rule "cycle"
  (present -> (!offer.valid & presented < OPS))
  & (!present -> kind = UPDATE)
  & (server -> server_reads < SERVER_READS)
==>
var
  issue_uses_old: boolean;
  hazard: boolean;
  issue_go: boolean;
  issue_free: boolean;
  accept: boolean;
  write_enable: boolean;
  read_enable: boolean;
  base_value: value_t;
  subtract_a: value_t;
  next_skid: slot_t;
  next_issue: slot_t;
  next_word: array [row_t] of value_t;
  next_upper: row_t;
  next_check: check_t;
  next_result: value_t;
  next_base: value_t;
  next_forward: boolean;
begin
  -- op_valid
  if present then
    presented := presented + 1;
    offer.valid := true;
    offer.op := presented;
    offer.kind := kind;
    offer.row := row;
  end;

  -- ISSUE
  issue_uses_old := issue.valid & uses_old(issue.kind);
  hazard := issue_uses_old & (writer_at(read_stage, issue.row) | writer_at(wait_stage, issue.row));
  issue_go := issue.valid & !hazard & !(issue_uses_old & server);
  issue_free := !issue.valid | issue_go;
  accept := offer.valid & !skid.valid;

  -- Stalls are bounded, so every op completes and the pipeline cannot deadlock.
  if issue.valid & !issue_go then
    assert stalled < STALL_LIMIT "op stalled at issue beyond the stated bound";
    stalled := stalled + 1;
  else
    stalled := 0;
  end;
  write_enable := write_stage.valid & writes(write_stage.kind);

  -- program order is the order in which ops are taken
  if accept then
    expected[offer.op] := last_writer[offer.row];
    if writes(offer.kind) then
      last_writer[offer.row] := offer.op;
      in_flight_writes[offer.row] := in_flight_writes[offer.row] + 1;
    end;
  end;

  next_skid := skid;
  next_issue := issue;
  if issue_free then
    drop(next_skid);
    if skid.valid then
      next_issue := skid;
    elsif accept then
      next_issue := offer;
    else
      drop(next_issue);
    end;
  elsif accept then
    next_skid := offer;
  end;
  if accept then
    drop(offer);
  end;

  -- BUFFER READ PORT, data in the next cycle
  read_enable := server | (issue_go & issue_uses_old);
  if read_enable then
    for r: row_t do
      if write_enable & !COLLISION_OLD then
        next_word[r] := UNKNOWN;
      else
        next_word[r] := memory[r];
      end;
    end;
    if server then
      next_upper := server_row;
    else
      next_upper := issue.row;
    end;
  else
    undefine next_word;
    undefine next_upper;
  end;

  -- partial-sum reads are checked where no write of the row is in flight
  undefine next_check;
  next_check.valid := false;
  if server & in_flight_writes[server_row] = 0 then
    next_check.valid := true;
    next_check.expected := last_writer[server_row];
  end;
  if server then
    server_reads := server_reads + 1;
  end;

  -- READ STAGE
  if server_check.valid then
    assert read_word[upper_half] = server_check.expected "partial-sum read returned a stale value";
  end;

  undefine base_value;
  if read_stage.valid then
    if !uses_old(read_stage.kind) then
      if read_stage.kind = WRITE then
        base_value := read_stage.op;
      else
        base_value := 0;
      end;
    elsif writer_at(write_stage, read_stage.row) then
      base_value := write_result;
    elsif echo.valid & echo.row = read_stage.row then
      base_value := echo_value;
    else
      base_value := read_word[upper_half];
    end;
  end;

  -- ALIGN STAGE: the subtractor takes its base value
  undefine subtract_a;
  if align_stage.valid then
    if align_forward then
      assert write_enable "forwarding from an empty write stage";
      subtract_a := write_result;
    else
      subtract_a := align_base;
    end;
    if uses_old(align_stage.kind) then
      assert subtract_a = expected[align_stage.op] "op did not see the last earlier write to its row";
    end;
    if !pass(align_stage.kind) then
      assert product = align_stage.op "product does not belong to the op at the subtractor";
    end;
  end;

  -- WRITE STAGE
  if write_stage.valid & returns(write_stage.kind) then
    assert write_stage.op > last_result "results out of issue order";
    last_result := write_stage.op;
    if write_stage.kind = READ then
      assert write_result = expected[write_stage.op] "read returned a stale value";
    end;
  end;
  if write_enable then
    assert write_stage.op > last_write "writes out of issue order";
    last_write := write_stage.op;
    memory[write_stage.row] := write_result;
    in_flight_writes[write_stage.row] := in_flight_writes[write_stage.row] - 1;
  end;

  -- ECHO of this cycle's write
  if write_enable then
    echo := write_stage;
    echo_value := write_result;
  else
    drop(echo);
    undefine echo_value;
  end;

  -- ADVANCE
  undefine next_result;
  if round_stage.valid then
    if pass(round_stage.kind) then
      move(next_result, round_a);
    else
      next_result := round_stage.op;
    end;
  end;
  next_forward := false;
  undefine next_base;
  if wait_stage.valid then
    next_forward := uses_old(wait_stage.kind) & writer_at(round_stage, wait_stage.row);
    if uses_old(wait_stage.kind) & writer_at(write_stage, wait_stage.row) then
      next_base := write_result;
    else
      move(next_base, wait_base);
    end;
  end;

  write_stage := round_stage;
  move(write_result, next_result);
  round_stage := add_stage;
  move(round_a, add_a);
  add_stage := align_stage;
  move(add_a, subtract_a);
  align_stage := wait_stage;
  move(align_base, next_base);
  align_forward := next_forward;
  wait_stage := read_stage;
  move(wait_base, base_value);

  if issue_go then
    read_stage := issue;
  else
    drop(read_stage);
  end;

  product := multiply2;
  multiply2 := multiply1;
  if issue.valid then
    multiply1 := issue.op;
  else
    multiply1 := 0;
  end;

  skid := next_skid;
  issue := next_issue;
  read_word := next_word;
  if isundefined(next_upper) then
    undefine upper_half;
  else
    upper_half := next_upper;
  end;
  server_check := next_check;
end;
end;

invariant "every row holds its last write once the pipeline is empty"
  all_done() -> forall r: row_t do memory[r] = last_writer[r] end;
