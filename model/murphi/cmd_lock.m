-- Commands and noise-map lock between the AXI and core clock domains

const
  VALID_LIMIT : 1;
  ACK_LIMIT : 2;

type
  CoreState : enum { CLEARING, IDLE, SUMMING, DRAINING, READOUT };
  WriteKind : enum { MAP_WRITE, START_WRITE, STOP_WRITE };
  SlaveWrite : enum { W_IDLE, W_READY, W_RESPONSE };
  MasterWrite : enum { M_IDLE, M_VALID, M_WAIT_B };
  Response : enum { OKAY, SLVERR };
  Count : 0..3;

var
  axi_edge : boolean;

  -- core domain
  core_rst : boolean;
  core_in_reset : boolean;
  state : CoreState;
  map_lock : boolean;
  start_q : boolean;
  start_seen : boolean;
  stop_q : boolean;
  stop_seen : boolean;

  -- AXI slave
  axi_rst : boolean;
  slave : SlaveWrite;
  slave_kind : WriteKind;
  bresp : Response;
  map_wen : boolean;
  cmd_start : boolean;
  cmd_stop : boolean;
  map_lock_ack : boolean;

  -- AXI master
  master : MasterWrite;
  master_kind : WriteKind;
  bready : boolean;

  -- bookkeeping for the properties
  start_pending : boolean;
  stop_pending : boolean;
  start_dropped : boolean;
  stop_dropped : boolean;
  map_refused : boolean;
  valid_wait : Count;
  ack_wait : Count;

startstate "power-up with both resets asserted"
begin
  axi_edge := true;

  core_rst := true;
  core_in_reset := true;
  state := CLEARING;
  map_lock := false;
  start_q := true;
  start_seen := true;
  stop_q := true;
  stop_seen := true;

  axi_rst := true;
  slave := W_IDLE;
  undefine slave_kind;
  undefine bresp;
  map_wen := false;
  cmd_start := false;
  cmd_stop := false;
  map_lock_ack := false;

  master := M_IDLE;
  undefine master_kind;
  bready := false;

  start_pending := false;
  stop_pending := false;
  start_dropped := false;
  stop_dropped := false;
  map_refused := false;
  valid_wait := 0;
  ack_wait := 0;
end;

-- One firing is one clk edge, and every second one is also an axi_clk edge. The reset choices are the
-- port levels in the cycle that ends at this edge. done ends the core's current piece of work (clear
-- sweep, summing, last bank write, readout).
ruleset core_port_low : boolean;
        axi_port_low : boolean;
        done : boolean;
        next_write : 0..3;
        next_bready : boolean do
rule "clk edge"
  -- the AXI choices only matter on axi_clk edges
  axi_edge | (!axi_port_low & next_write = 0 & !next_bready)
==>
var
  old_state : CoreState;
  old_map_lock : boolean;
  old_ack : boolean;
  old_core_in_reset : boolean;
  old_axi_rst : boolean;
  old_cmd_start : boolean;
  old_cmd_stop : boolean;
  start_edge : boolean;
  stop_edge : boolean;
  map_read : boolean;
  master_valid : boolean;
  master_bready : boolean;
  ready_visible : boolean;
  bvalid_visible : boolean;
  handshake : boolean;
  b_handshake : boolean;
begin
  old_state := state;
  old_map_lock := map_lock;
  old_ack := map_lock_ack;
  old_core_in_reset := core_in_reset;
  old_axi_rst := axi_rst;
  old_cmd_start := cmd_start;
  old_cmd_stop := cmd_stop;
  map_read := false;

  -- AXI slave and master
  if axi_edge then
    -- a master in reset drives its valids low and ignores responses
    master_valid := master = M_VALID & !axi_port_low;
    master_bready := bready & !axi_port_low;

    -- outputs are forced low while the registered reset is high
    ready_visible := slave = W_READY & !axi_rst;
    bvalid_visible := slave = W_RESPONSE & !axi_rst;
    handshake := ready_visible & master_valid;
    b_handshake := bvalid_visible & master_bready;

    -- map write accepted on the previous axi_clk edge lands now
    if map_wen then
      assert old_state != READOUT & !(old_state = DRAINING & old_map_lock & old_ack & !core_rst)
        "map write lands after the sweep has read the map";
    end;

    if axi_rst then
      slave := W_IDLE;
      undefine slave_kind;
      undefine bresp;
      map_wen := false;
      cmd_start := false;
      cmd_stop := false;
      map_lock_ack := false;
    else
      map_lock_ack := old_map_lock;
      map_wen := false;
      cmd_start := false;
      cmd_stop := false;

      switch slave
      case W_IDLE:
        if master_valid & !(master_kind != MAP_WRITE & old_core_in_reset) then
          slave := W_READY;
          slave_kind := master_kind;
        end;
      case W_READY:
        if handshake then
          slave := W_RESPONSE;
          switch slave_kind
          case MAP_WRITE:
            if old_map_lock then
              bresp := SLVERR;
              map_refused := true;
            else
              assert !map_refused "map write accepted after one was refused";
              bresp := OKAY;
              map_wen := true;
            end;
          case START_WRITE:
            assert !start_pending "START pulses overlap";
            bresp := OKAY;
            cmd_start := true;
            start_pending := true;
            start_dropped := false;
          case STOP_WRITE:
            assert !stop_pending "STOP pulses overlap";
            bresp := OKAY;
            cmd_stop := true;
            stop_pending := true;
            stop_dropped := false;
          end;
        end;
      case W_RESPONSE:
        if b_handshake then
          slave := W_IDLE;
          undefine slave_kind;
          undefine bresp;
        end;
      end;
    end;

    -- the master checks what it receives
    if b_handshake then
      assert master = M_WAIT_B "write response without a write";
    end;
    if master = M_WAIT_B & master_bready & !axi_rst then
      assert bvalid_visible "no write response while bready is high";
    end;

    -- bounded wait for the write handshake
    if master_valid & !handshake & !axi_rst
       & !(master_kind != MAP_WRITE & old_core_in_reset) then
      assert valid_wait < VALID_LIMIT "write handshake does not come";
      valid_wait := valid_wait + 1;
    else
      valid_wait := 0;
    end;

    if axi_port_low then
      master := M_IDLE;
      undefine master_kind;
    elsif master = M_VALID & handshake then
      master := M_WAIT_B;
    elsif master = M_WAIT_B & b_handshake then
      master := M_IDLE;
      undefine master_kind;
    end;

    if master = M_IDLE & next_write != 0 then
      master := M_VALID;
      switch next_write
      case 1: master_kind := MAP_WRITE;
      case 2: master_kind := START_WRITE;
      else master_kind := STOP_WRITE;
      end;
    end;
    bready := next_bready;

    axi_rst := axi_port_low;
  end;

  -- core
  if core_rst then
    state := CLEARING;
    if map_lock then
      map_refused := false;
    end;
    map_lock := false;
    start_q := true;
    start_seen := true;
    stop_q := true;
    stop_seen := true;
    ack_wait := 0;
    if start_pending then
      start_dropped := true;
    end;
    if stop_pending then
      stop_dropped := true;
    end;
  else
    -- commands pass a register before the edge detector, as in the core
    start_edge := start_q & !start_seen;
    stop_edge := stop_q & !stop_seen;
    start_seen := start_q;
    stop_seen := stop_q;
    start_q := old_cmd_start;
    stop_q := old_cmd_stop;

    if start_edge then
      assert start_pending "START seen that no write created";
      assert !start_dropped "START survives a core reset";
      start_pending := false;
    end;
    if stop_edge then
      assert stop_pending "STOP seen that no write created";
      assert !stop_dropped "STOP survives a core reset";
      stop_pending := false;
    end;

    switch state
    case CLEARING:
      if done then
        state := IDLE;
      end;
    case IDLE:
      if start_edge then
        state := SUMMING;
      end;
    case SUMMING:
      if stop_edge | done then
        state := DRAINING;
      end;
    case DRAINING:
      if !map_lock then
        -- once the last bank write has landed, the lock waits for the previous acknowledge to drop
        if done & !old_ack then
          map_lock := true;
          ack_wait := 0;
        elsif done & !old_axi_rst then
          assert ack_wait < ACK_LIMIT "core waits too long for map_lock_ack to drop";
          ack_wait := ack_wait + 1;
        end;
      elsif old_ack then
        state := READOUT;
        map_read := true;
        ack_wait := 0;
      elsif old_axi_rst then
        ack_wait := 0;
      else
        assert ack_wait < ACK_LIMIT "core waits too long for map_lock_ack";
        ack_wait := ack_wait + 1;
      end;
    case READOUT:
      if done then
        state := IDLE;
        map_lock := false;
        map_refused := false;
      end;
    end;
  end;

  -- a command pulse ends at the axi_clk edge after it rose
  if axi_edge & old_cmd_start then
    assert !start_pending | start_dropped "START pulse missed by the core";
    start_pending := false;
    start_dropped := false;
  end;
  if axi_edge & old_cmd_stop then
    assert !stop_pending | stop_dropped "STOP pulse missed by the core";
    stop_pending := false;
    stop_dropped := false;
  end;

  core_in_reset := core_rst;
  core_rst := core_port_low;
  axi_edge := !axi_edge;
end;
end;

invariant "a map read happens only under the acknowledged lock"
  state = READOUT -> map_lock;

invariant "an undetected command is still on its wire"
  (start_pending -> cmd_start) & (stop_pending -> cmd_stop);
