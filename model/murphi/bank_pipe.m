-- Bank pair pipeline of one lane, cycle by cycle, as in scu_adc_in, scu_run_ctrl and scu_bank_pair

const
  -- Samples are 0 or 1 and sums are kept modulo M, which still shows a lost, doubled or misplaced add.
  M : 2;
  WORDS : 2;
  STEPS : 4;
  LENGTH_UNITS : 2;
  DRAIN_CYCLES : 7;

type
  -- An unknown value (macro output after an edge with the enable low, memory before the first clear) is
  -- an undefined variable, and every use of one fails.
  Value : 0..M-1;
  -- group A is bank 0, group B bank 1
  Bank : 0..1;
  Word : 0..WORDS-1;
  Cycle : 0..4;
  Step : 0..STEPS;
  Segment : 0..STEPS/2-1;
  Drain : 0..DRAIN_CYCLES;
  Tail : 0..2;
  CoreState : enum { IDLE, CLEARING, SUMMING, DRAINING, READOUT };

  Regs : record
    -- run control
    state : CoreState;
    phase : boolean;
    stop_taken : boolean;
    accept_run : boolean;
    drain_count : Drain;
    map_lock : boolean;
    sweep_step : Step;
    ro_en : boolean;
    read_issue : boolean;
    read_step : Step;
    tag1_valid : boolean;
    tag1_step : Step;
    tag2_valid : boolean;
    tag2_step : Step;
    ro_valid : boolean;
    ro_last : boolean;
    ro_step : Step;
    last_taken : boolean;
    tail_wait : Tail;

    -- record framing and alignment
    in_start : boolean;
    rec_valid : boolean;
    rec_cycle : Cycle;
    rec_data : Value;
    in_window : boolean;
    record_open : boolean;
    run_full : boolean;
    align_late : boolean;
    late_valid : boolean;
    late_cycle : Cycle;
    late_data : Value;
    acc_valid : boolean;
    acc_odd : Bank;
    acc_addr : Word;
    acc_data : Value;

    -- bank pair
    req_valid : boolean;
    req_read : boolean;
    req_acc : boolean;
    req_odd : Bank;
    req_addr : Word;
    req_forward : boolean;
    req_sample : Value;
    mem_valid : boolean;
    mem_read : boolean;
    mem_acc : boolean;
    mem_odd : Bank;
    mem_addr : Word;
    mem_forward : boolean;
    mem_sample : Value;
    add_valid : boolean;
    add_odd : Bank;
    add_addr : Word;
    add_sample : Value;
    sel_read : array [Bank] of boolean;
    sel_sum : array [Bank] of boolean;
    ram_ce : array [Bank] of boolean;
    ram_we : array [Bank] of boolean;
    ram_addr : array [Bank] of Word;
    ram_rdata : array [Bank] of Value;
    rd_q : array [Bank] of Value;
    sum_q : array [Bank] of Value;
    ro_sum : Value;

    -- noise map, read with every group A step, each entry holding its own number
    map_ren : boolean;
    map_raddr : Segment;
    map_rdata : Segment;
    map_landed : boolean;
    map_q : Segment;
    ro_baseline : Segment;
    memory : array [Bank] of array [Word] of Value;

    -- expected sum of each bin since START, and the next readout step due
    expected : array [Bank] of array [Word] of Value;
    next_step : Step;
  end;

var
  s : Regs;

function step_bank(step : Step) : Bank;
begin
  return step % 2;
end;

function step_word(step : Step) : Word;
begin
  return step / 2;
end;

-- two steps to a segment here, where the block has 32
function step_segment(step : Step) : Segment;
begin
  return step / 2;
end;

function all_zero() : boolean;
begin
  for b : Bank do
    for w : Word do
      if isundefined(s.memory[b][w]) then
        return false;
      end;
      if s.memory[b][w] != 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- the record stage takes a new valid cycle on the coming edge
function record_cycle_next() : boolean;
var
  accepting : boolean;
  framing : boolean;
begin
  accepting := s.accept_run & !s.run_full;
  framing := s.in_start & accepting & s.in_window & s.rec_cycle % 2 = 0;
  return s.in_start & accepting & !framing | !s.in_start & s.record_open & s.in_window;
end;

function pipe_empty() : boolean;
begin
  return !s.rec_valid & !s.late_valid & !s.acc_valid & !s.req_valid & !s.mem_valid & !s.add_valid
       & !s.ram_ce[0] & !s.ram_ce[1];
end;

-- Reset values of the flops that core_rst resets. The data flops behind them are dead after a reset.
procedure apply_core_reset();
var
  memory : array [Bank] of array [Word] of Value;
begin
  memory := s.memory;
  undefine s;
  s.memory := memory;
  s.state := CLEARING;
  s.phase := false;
  s.stop_taken := false;
  s.accept_run := false;
  s.drain_count := DRAIN_CYCLES;
  s.map_lock := false;
  s.sweep_step := 0;
  s.ro_en := false;
  s.read_issue := false;
  s.tag1_valid := false;
  s.tag2_valid := false;
  s.ro_valid := false;
  s.ro_last := false;
  s.last_taken := false;
  s.tail_wait := 2;
  s.in_start := false;
  s.rec_valid := false;
  s.rec_cycle := 0;
  s.in_window := false;
  s.record_open := false;
  s.run_full := false;
  s.align_late := false;
  s.late_valid := false;
  s.acc_valid := false;
  s.req_valid := false;
  s.req_read := false;
  s.req_acc := false;
  s.mem_valid := false;
  s.mem_read := false;
  s.mem_acc := false;
  s.add_valid := false;
  s.add_sample := 0;
  -- these two have no reset, but their inputs are qualified by valids that do
  s.req_forward := false;
  s.mem_forward := false;
  for b : Bank do
    s.sel_read[b] := false;
    s.sel_sum[b] := false;
    s.ram_ce[b] := false;
    s.ram_we[b] := false;
  end;
  s.map_ren := false;
  s.map_landed := false;
  s.next_step := 0;
end;

startstate "core reset released, memory unknown"
begin
  undefine s;
  apply_core_reset();
end;

-- One firing is one clk edge. Choices that the current state cannot see are held low.
ruleset adc_start : boolean;
        sample : Value;
        room : boolean;
        command : boolean;
        last_record : boolean;
        ack : boolean do
rule "clk edge"
  (s.state = IDLE | s.state = SUMMING | !adc_start)
  & (record_cycle_next() | sample = 0)
  & (s.state = READOUT & !s.phase | !room)
  & (s.state = IDLE | s.state = SUMMING | !command)
  & (s.in_start & s.accept_run & !s.run_full | !last_record)
  & (s.state = DRAINING & s.map_lock | !ack)
==>
var
  n : Regs;
  start_cmd : boolean;
  stop_cmd : boolean;
  summing_done : boolean;
  drained : boolean;
  lock_granted : boolean;
  clear_end : boolean;
  readout_end : boolean;
  state_next : CoreState;
  stop_next : boolean;
  enable_next : boolean;
  sweep_active : boolean;
  sweep_load : boolean;
  sweep_read : boolean;
  accepting : boolean;
  framing : boolean;
  accepted : boolean;
  window_end : boolean;
  counting : boolean;
  new_read : boolean;
  new_odd : Bank;
  new_addr : Word;
  operand : Value;
  lane_sum : Value;
  bank_read : boolean;
  bank_write : boolean;
  old_state : CoreState;
begin
  n := s;
  old_state := s.state;

  -- run state
  start_cmd := s.state = IDLE & command;
  stop_cmd := s.state = SUMMING & command;
  summing_done := (s.run_full | s.stop_taken) & !s.record_open;
  drained := s.drain_count = 0;
  lock_granted := s.map_lock & ack;
  clear_end := s.sweep_step = STEPS & drained;
  readout_end := s.last_taken & s.tail_wait = 0;

  state_next := s.state;
  switch s.state
  case IDLE:
    if start_cmd then
      state_next := SUMMING;
    end;
  case CLEARING:
    if clear_end then
      state_next := IDLE;
    end;
  case SUMMING:
    if summing_done then
      state_next := DRAINING;
    end;
  case DRAINING:
    if lock_granted then
      state_next := READOUT;
    end;
  case READOUT:
    if readout_end then
      state_next := IDLE;
    end;
  end;

  stop_next := s.state = SUMMING & (s.stop_taken | stop_cmd);
  n.state := state_next;
  n.stop_taken := stop_next;
  n.accept_run := state_next = SUMMING & !stop_next;
  n.phase := !s.phase;

  if s.state = SUMMING | s.state = CLEARING & s.sweep_step != STEPS then
    n.drain_count := DRAIN_CYCLES;
  elsif !drained then
    n.drain_count := s.drain_count - 1;
  end;

  if readout_end then
    n.map_lock := false;
  elsif s.state = DRAINING & drained then
    assert pipe_empty() "lock raised before the last bank write has landed";
    n.map_lock := true;
  end;

  -- sweep, with the enable for the coming edge
  enable_next := s.phase ? s.ro_en : s.state = READOUT & room;
  sweep_active := (s.state = CLEARING | s.state = READOUT & enable_next) & s.sweep_step != STEPS;
  sweep_load := sweep_active & (step_bank(s.sweep_step) = 1) = !s.phase;
  sweep_read := s.state = READOUT;
  n.ro_en := enable_next;

  if lock_granted & s.state = DRAINING then
    n.sweep_step := 0;
  elsif sweep_load then
    n.sweep_step := s.sweep_step + 1;
  end;

  n.read_issue := sweep_load & sweep_read;
  if sweep_load & sweep_read then
    n.read_step := s.sweep_step;
  else
    undefine n.read_step;
  end;

  -- readout consumer, taking a step on every edge where ro_en is high
  if s.state = READOUT & s.ro_en & s.ro_valid then
    assert s.ro_step = s.next_step "readout step lost or repeated";
    assert !isundefined(s.ro_sum) "readout takes an unknown sum";
    assert s.ro_sum = s.expected[step_bank(s.ro_step)][step_word(s.ro_step)] "readout sum wrong";
    assert !isundefined(s.ro_baseline) "readout takes an unknown map entry";
    assert s.ro_baseline = step_segment(s.ro_step) "readout takes the map entry of another segment";
    n.next_step := s.next_step + 1;
  end;

  if s.state != READOUT then
    n.tag1_valid := false;
    n.tag2_valid := false;
    n.ro_valid := false;
    n.ro_last := false;
  elsif s.ro_en then
    n.tag1_valid := s.read_issue;
    n.tag2_valid := s.tag1_valid;
    n.ro_valid := s.tag2_valid;
    n.ro_last := s.tag2_valid & s.tag2_step = STEPS - 1;
  end;
  if s.ro_en then
    if s.read_issue then n.tag1_step := s.read_step; else undefine n.tag1_step; end;
    if s.tag1_valid then n.tag2_step := s.tag1_step; else undefine n.tag2_step; end;
    if s.tag2_valid then n.ro_step := s.tag2_step; else undefine n.ro_step; end;
  end;
  if !n.tag1_valid then undefine n.tag1_step; end;
  if !n.tag2_valid then undefine n.tag2_step; end;
  if !n.ro_valid then undefine n.ro_step; end;

  if s.state != READOUT then
    n.last_taken := false;
    n.tail_wait := 2;
  else
    if s.ro_en & s.ro_valid & s.ro_last then
      n.last_taken := true;
    end;
    if s.last_taken & s.tail_wait != 0 then
      n.tail_wait := s.tail_wait - 1;
    end;
  end;

  if readout_end then
    assert s.next_step = STEPS "readout ends before every step was taken";
  end;

  -- record framing
  n.in_start := adc_start;
  accepting := s.accept_run & !s.run_full;
  framing := s.in_start & accepting & s.in_window & s.rec_cycle % 2 = 0;
  accepted := s.in_start & accepting & !framing;
  window_end := s.rec_cycle / 2 = LENGTH_UNITS - 1 & s.rec_cycle % 2 = 0;
  counting := s.in_window | s.record_open;

  n.rec_valid := accepted | !s.in_start & s.record_open & s.in_window;
  n.in_window := accepted | (s.accept_run | s.record_open) & s.in_window & !window_end;
  n.record_open := accepted | !s.in_start & s.record_open & s.in_window;
  n.run_full := s.accept_run & (s.run_full | accepted & last_record);
  if accepted then
    n.rec_cycle := 0;
  elsif counting then
    assert s.rec_cycle < 4 "record cycle count out of the modelled range";
    n.rec_cycle := s.rec_cycle + 1;
  end;
  if accepted then
    n.align_late := !s.phase;
  end;

  if n.rec_valid then
    assert n.rec_cycle < 2 * WORDS "record bin beyond the modelled words";
    n.rec_data := sample;
    n.expected[n.rec_cycle % 2][n.rec_cycle / 2] := (s.expected[n.rec_cycle % 2][n.rec_cycle / 2] + sample) % M;
  else
    undefine n.rec_data;
  end;

  -- extra register for records that start on the wrong parity
  n.late_valid := s.rec_valid;
  if s.rec_valid then
    n.late_cycle := s.rec_cycle;
    n.late_data := s.rec_data;
  else
    undefine n.late_cycle;
    undefine n.late_data;
  end;

  n.acc_valid := s.align_late ? s.late_valid : s.rec_valid;
  if n.acc_valid then
    if s.align_late then
      n.acc_odd := s.late_cycle % 2;
      n.acc_addr := s.late_cycle / 2;
      n.acc_data := s.late_data;
    else
      n.acc_odd := s.rec_cycle % 2;
      n.acc_addr := s.rec_cycle / 2;
      n.acc_data := s.rec_data;
    end;
  else
    undefine n.acc_odd;
    undefine n.acc_addr;
    undefine n.acc_data;
  end;

  -- bank pair request, macro and adder stages
  assert !(s.acc_valid & sweep_load) "summing and sweep requests meet";
  new_read := s.acc_valid | sweep_load & sweep_read;
  if s.acc_valid then
    new_odd := s.acc_odd;
    new_addr := s.acc_addr;
  elsif sweep_load then
    new_odd := step_bank(s.sweep_step);
    new_addr := step_word(s.sweep_step);
  else
    undefine new_odd;
    undefine new_addr;
  end;

  n.req_valid := s.acc_valid | sweep_load;
  n.req_read := new_read;
  n.req_acc := s.acc_valid;
  if n.req_valid then
    n.req_odd := new_odd;
    n.req_addr := new_addr;
  else
    undefine n.req_odd;
    undefine n.req_addr;
  end;
  if s.acc_valid then
    n.req_sample := s.acc_data;
  else
    undefine n.req_sample;
  end;
  n.req_forward := s.acc_valid & s.mem_valid & s.acc_odd = s.mem_odd & s.acc_addr = s.mem_addr;

  n.mem_valid := s.req_valid;
  n.mem_read := s.req_read;
  n.mem_acc := s.req_acc;
  n.mem_forward := s.req_forward;

  n.add_valid := s.mem_valid;
  if s.mem_acc then
    n.add_sample := s.mem_sample;
  else
    n.add_sample := 0;
  end;
  for b : Bank do
    n.sel_read[b] := s.mem_acc & s.mem_odd = b & !s.mem_forward;
    n.sel_sum[b] := s.mem_acc & s.mem_odd = b & s.mem_forward;
  end;
  if s.req_acc then
    n.mem_sample := s.req_sample;
  else
    undefine n.mem_sample;
  end;
  if s.req_valid then
    n.mem_odd := s.req_odd;
    n.mem_addr := s.req_addr;
  else
    undefine n.mem_odd;
    undefine n.mem_addr;
  end;
  if s.mem_valid then
    n.add_odd := s.mem_odd;
    n.add_addr := s.mem_addr;
  else
    undefine n.add_odd;
    undefine n.add_addr;
  end;

  -- accumulate loop
  operand := 0;
  for b : Bank do
    if s.sel_read[b] then
      assert !isundefined(s.rd_q[b]) "adder takes an unknown read word";
      operand := s.rd_q[b];
    end;
    if s.sel_sum[b] then
      assert !isundefined(s.sum_q[b]) "adder takes an unknown sum";
      operand := s.sum_q[b];
    end;
  end;
  lane_sum := (operand + s.add_sample) % M;

  for b : Bank do
    bank_read := new_read & new_odd = b;
    bank_write := s.add_valid & s.add_odd = b;
    assert !(bank_read & bank_write) "bank asked to read and write on one edge";

    n.ram_ce[b] := bank_read | bank_write;
    n.ram_we[b] := bank_write;
    if bank_write then
      n.ram_addr[b] := s.add_addr;
    elsif bank_read then
      n.ram_addr[b] := new_addr;
    else
      undefine n.ram_addr[b];
    end;

    -- macro edge: a write stores sum_q, a read fetches the old word, an idle edge leaves unknown data
    if s.ram_ce[b] then
      if s.ram_we[b] then
        assert s.phase != (b = 1) "write on the read parity of the group";
        assert !isundefined(s.sum_q[b]) "unknown sum written";
        if isundefined(s.memory[b][s.ram_addr[b]]) then
          undefine n.ram_rdata[b];
        else
          n.ram_rdata[b] := s.memory[b][s.ram_addr[b]];
        end;
        n.memory[b][s.ram_addr[b]] := s.sum_q[b];
      else
        assert s.phase = (b = 1) "read on the write parity of the group";
        if isundefined(s.memory[b][s.ram_addr[b]]) then
          undefine n.ram_rdata[b];
        else
          n.ram_rdata[b] := s.memory[b][s.ram_addr[b]];
        end;
      end;
    else
      undefine n.ram_rdata[b];
    end;

    if s.mem_read & s.mem_odd = b then
      if isundefined(s.ram_rdata[b]) then
        undefine n.rd_q[b];
      else
        n.rd_q[b] := s.ram_rdata[b];
      end;
    end;
    if s.add_valid & s.add_odd = b then
      n.sum_q[b] := lane_sum;
    end;
  end;

  -- noise map read on the edge of the group A bank read
  n.map_ren := sweep_load & sweep_read & step_bank(s.sweep_step) = 0;
  if n.map_ren then
    n.map_raddr := step_segment(s.sweep_step);
  else
    undefine n.map_raddr;
  end;
  if s.map_ren then
    n.map_rdata := s.map_raddr;
  else
    undefine n.map_rdata;
  end;
  n.map_landed := s.map_ren;
  if s.map_landed then
    n.map_q := s.map_rdata;
  end;
  if s.ro_en & !s.phase then
    if isundefined(s.map_q) then
      undefine n.ro_baseline;
    else
      n.ro_baseline := s.map_q;
    end;
  end;

  -- readout word, from group A on even edges and group B on odd ones
  if s.ro_en then
    if isundefined(s.rd_q[s.phase ? 1 : 0]) then
      undefine n.ro_sum;
    else
      n.ro_sum := s.rd_q[s.phase ? 1 : 0];
    end;
  end;

  if start_cmd then
    assert all_zero() "spectrum not clear at START";
    for b : Bank do
      for w : Word do
        n.expected[b][w] := 0;
      end;
    end;
  end;
  if lock_granted & s.state = DRAINING then
    n.next_step := 0;
  end;

  -- Values that no later edge reads are dropped, to keep equal states equal. A wrong guess here shows
  -- up as a read of an unknown value.
  for b : Bank do
    if !(n.mem_read & n.mem_odd = b) then
      undefine n.ram_rdata[b];
    end;
    if !(n.sel_read[b] | n.state = READOUT) then
      undefine n.rd_q[b];
    end;
    if !(n.ram_we[b] | n.sel_sum[b]) then
      undefine n.sum_q[b];
    end;
  end;
  if n.state != READOUT then
    undefine n.ro_sum;
    undefine n.map_q;
    undefine n.ro_baseline;
  end;

  -- spectrum checks at the ends of the sweeps
  s := n;
  if state_next = IDLE & old_state != IDLE then
    assert pipe_empty() "sweep ends with a write in flight";
    assert all_zero() "a bin is not zero after the sweep";
  end;
end;
end;

rule "clk edge in core reset"
  true
==>
begin
  -- the macros still act on what their pin registers hold
  for b : Bank do
    if s.ram_ce[b] & s.ram_we[b] then
      if isundefined(s.sum_q[b]) then
        undefine s.memory[b][s.ram_addr[b]];
      else
        s.memory[b][s.ram_addr[b]] := s.sum_q[b];
      end;
    end;
  end;
  apply_core_reset();
end;
