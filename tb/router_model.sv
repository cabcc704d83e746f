// Router side of one unit port: flits under credits in, per-VC input buffers out.
`timescale 1ns/1ps

module router_model
  import lp_pkg::*;
  import dione_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic              clk,
  input  logic              core_rst_n,
  output logic              send_valid,
  output logic [FLIT_W-1:0] send_flit,
  input  logic              send_credit_valid,
  input  logic [VC_W-1:0]   send_credit_vc,
  input  logic              receive_valid,
  input  logic [FLIT_W-1:0] receive_flit,
  output logic              receive_credit_valid,
  output logic [VC_W-1:0]   receive_credit_vc,
  output logic              ready,
  input  logic              unit_ready
);

  localparam int READY_RISE_EDGE = 5;     // core edges from core_rst_n high to ready_out high
  localparam int FIRST_CREDIT_EDGE = 13;  // first edge that samples a credit from the unit

  longint unsigned random_state;

  // LINK
  bit ready_pin;
  bit last_unit_ready;
  bit link_was_up;           // the unit's link_up in the cycle whose outputs are sampled now
  int up_cycles;
  int down_cycles;
  int drop_request;          // cycles of the next timed ready drop, taken between own packets
  int drop_left;
  int release_edges;
  bit released_once;
  bit first_credit_seen;
  bit reset_reached;         // the router side of the unit was in reset since the pin last fell

  // RESET PATH OF THE UNIT
  // The synchronizer and the two register stages behind it, as the interface describes
  // them: ready_out falls after the third edge after core_rst_n falls and rises after edge 5
  // of the release. The copy gives the edges for a pulse of any width and spacing.
  logic [1:0] sync_stage = 2'b00;
  logic [3:0] sync_history = 4'b0000;   // synchronizer output before each of the last four edges
  bit pin_fell;
  bit probe_armed;
  bit probe_hold;
  int probe_held;

  // SENDING TO THE UNIT
  int credit [NUM_VC];
  flit_t source [1 << VC_W][$];       // power-of-two size steps round a simulator fault with queue arrays
  bit packet_open [NUM_VC];
  bit packet_lossable [NUM_VC];
  int vc_turn;
  int serial [NUM_VC];
  int packet_count;
  int probe_serial;

  // RECEIVING FROM THE UNIT
  int occupancy [NUM_VC];
  int granted [NUM_VC];      // credits given in the current up period and not yet used
  int pending [NUM_VC];
  longint cycle;
  longint release_cycle [1 << VC_W][$];
  int open_source [NUM_VC];
  int open_packet [NUM_VC];
  bit headless_ok [NUM_VC];
  int discard_source [NUM_VC];
  int discard_packet [NUM_VC];
  int return_turn;

  initial begin
    random_state = random_start(50 + PORT);
    send_valid = 1'b0;
    send_flit = '0;
    receive_credit_valid = 1'b0;
    receive_credit_vc = '0;
    ready = 1'b1;
    ready_pin = 1'b1;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      open_source[vc] = -1;
      open_packet[vc] = -1;
      discard_source[vc] = -1;
      discard_packet[vc] = -1;
    end
  end

  always @(negedge core_rst_n) begin
    sync_stage = 2'b00;
    pin_fell = 1;
  end

  // TRAFFIC SOURCE
  // A run can also queue packets of its own, which go out whatever the traffic setting.
  function automatic int add_packet(int vc, int length);
    int route;
    route = pick_bit(random_state, router_cfg[PORT].route_mask);
    packet_count++;
    for (int i = 0; i < length; i++) begin
      source[vc].push_back(make_flit(FROM_ROUTER, PORT, vc, route, packet_count, serial[vc],
                                     i == 0, i == length - 1));
      serial[vc]++;
    end
    return packet_count;
  endfunction

  function automatic void refill(int vc);
    if (!router_cfg[PORT].traffic || !router_cfg[PORT].vc_mask[vc] || router_cfg[PORT].budget == 0) return;
    if (router_cfg[PORT].budget > 0) router_cfg[PORT].budget--;
    void'(add_packet(vc, random_range(random_state, router_cfg[PORT].length_min, router_cfg[PORT].length_max)));
  endfunction

  function automatic int waiting_flits(int vc);
    return source[vc].size();
  endfunction

  function automatic bit sending_packet();
    for (int vc = 0; vc < NUM_VC; vc++) if (packet_open[vc]) return 1;
    return 0;
  endfunction

  // On the way to a ready drop only the open packets go on.
  function automatic bit pick_send(output flit_t flit, input bit open_only);
    flit = '0;
    if (random_below(random_state, 100) >= router_cfg[PORT].send_percent) return 0;
    for (int i = 1; i <= NUM_VC; i++) begin
      int vc;
      vc = (vc_turn + i) % NUM_VC;
      if (open_only && !packet_open[vc]) continue;
      if (source[vc].size() == 0 && router_cfg[PORT].ready) refill(vc);
      if (source[vc].size() != 0 && credit[vc] > 0) begin
        flit = source[vc].pop_front();
        credit[vc]--;
        if (flit[F_HEAD]) packet_lossable[vc] = 0;
        if (stream_window[DOWN + PORT]) packet_lossable[vc] = 1;
        packet_open[vc] = !flit[F_TAIL];
        expect_flit(DOWN + PORT, flit, packet_lossable[vc], -1);
        router_status[PORT].sent++;
        vc_turn = vc;
        return 1;
      end
    end
    return 0;
  endfunction

  // FLITS FROM THE UNIT
  // While ready is low, and for the headless rest of a packet cut by lowering it, flits are
  // discarded as the router must. They still have to come in order.
  function automatic void take_flit(flit_t flit);
    int vc;
    int source_port;
    string where;
    vc = flit_vc(flit);
    where = $sformatf("router %0d", PORT);
    if (vc >= NUM_VC) begin
      fail($sformatf("%s: flit on VC %0d", where, vc));
      return;
    end

    // CREDIT
    // Credits restart from zero with every up period, and flits granted before the port fell
    // are dropped at the unit's pins, so each flit needs a credit of the current period.
    if (granted[vc] > 0) granted[vc]--;
    else fail($sformatf("%s: flit on VC %0d without a credit of this up period, in its cycle %0d (%s)", where, vc,
                        up_cycles, flit_text(flit)));
    occupancy[vc]++;
    release_cycle[vc].push_back(cycle + router_cfg[PORT].drain_delay);
    router_status[PORT].received++;
    router_status[PORT].occupancy[vc] = occupancy[vc];
    if (probe_hold && vc == 0) begin
      pending[0] += probe_held;
      probe_hold = 0;
    end

    // POISONED TAIL OF A CUT PACKET
    if (is_poisoned_tail(flit)) begin
      if (open_source[vc] < 0) begin
        fail($sformatf("%s: poisoned tail on VC %0d with no packet open", where, vc));
      end else begin
        if (flit_route(flit) != PORT) fail($sformatf("%s: poisoned tail routed to %0d", where, flit_route(flit)));
        cut_packet(UP + open_source[vc], vc, open_packet[vc], where);
        open_source[vc] = -1;
        router_status[PORT].poisoned_tails++;
      end
      return;
    end

    // SOURCE AND ROUTE
    if (flit_kind(flit) != FROM_PARTNER) begin
      fail($sformatf("%s: flit that no partner sent (%s)", where, flit_text(flit)));
      return;
    end
    source_port = flit_source(flit);
    if (flit_route(flit) != PORT) fail($sformatf("%s: flit for output %0d (%s)", where, flit_route(flit), flit_text(flit)));

    // DISCARDED FLITS
    if (!ready_pin || (discard_source[vc] == source_port && discard_packet[vc] == flit_packet(flit))
        || (!flit[F_HEAD] && open_source[vc] < 0 && headless_ok[vc])) begin
      arrive(UP + source_port, flit, where, 1);
      router_status[PORT].discarded++;
      discard_source[vc] = flit[F_TAIL] ? -1 : source_port;
      discard_packet[vc] = flit_packet(flit);
      return;
    end

    // PACKETS WHOLE PER VC
    if (flit[F_HEAD]) begin
      headless_ok[vc] = 0;
      if (open_source[vc] >= 0)
        fail($sformatf("%s: VC %0d head from port %0d inside the open packet of port %0d", where, vc,
                       source_port, open_source[vc]));
      if (!flit[F_TAIL]) begin
        open_source[vc] = source_port;
        open_packet[vc] = flit_packet(flit);
      end
    end else begin
      if (open_source[vc] != source_port || open_packet[vc] != flit_packet(flit))
        fail($sformatf("%s: VC %0d packets interleaved, port %0d flit inside packet of port %0d (%s)",
                       where, vc, source_port, open_source[vc], flit_text(flit)));
      if (flit[F_TAIL]) open_source[vc] = -1;
    end

    arrive(UP + source_port, flit, where);
  endfunction

  // READY DROPS
  // The unit drops at its pins every flit that it had granted for this port, so the flits
  // still owed to the router may all be lost, and a packet left open continues without its
  // head once the port is up again.
  function automatic void lower_ready();
    ready_pin = 0;
    router_status[PORT].ready_drops++;
    mark_route_lossable(PORT);
    for (int vc = 0; vc < NUM_VC; vc++) begin
      headless_ok[vc] = 1;
      if (open_source[vc] >= 0) begin
        discard_source[vc] = open_source[vc];
        discard_packet[vc] = open_packet[vc];
      end
      open_source[vc] = -1;
    end
  endfunction

  // CYCLE
  always @(posedge clk) begin
    bit unit_up;
    bit active;
    bit next_send_valid;
    flit_t next_send_flit;
    bit next_credit_valid;
    int next_credit_vc;
    bit credit_in;
    int credit_vc_in;
    bit flit_in;
    flit_t flit_value;

    cycle++;
    unit_up = unit_ready === 1'b1;
    credit_in = send_credit_valid === 1'b1;
    credit_vc_in = int'(send_credit_vc);
    flit_in = receive_valid === 1'b1;
    flit_value = receive_flit;
    if (outputs_checked && ($isunknown(unit_ready) || $isunknown(send_credit_valid) || $isunknown(receive_valid)))
      fail($sformatf("router %0d: unknown value on a control output of the unit", PORT));

    // EDGES AFTER THE CORE RESET PIN MOVES
    // A pulse that falls and rises between two edges still clears the synchronizer, so the
    // count of release edges starts again at every fall, not only at a low sample.
    if (pin_fell) begin
      release_edges = 0;
      first_credit_seen = 0;
      reset_reached = 0;
      pin_fell = 0;
    end
    if (core_rst_n === 1'b1) begin
      release_edges++;
      released_once = 1;
    end else begin
      release_edges = 0;
    end
    sync_history = {sync_history[2:0], sync_stage[1]};
    if (core_rst_n === 1'b1) sync_stage = {sync_stage[0], 1'b1};
    if (!sync_history[3]) reset_reached = 1;

    // READY, CREDITS AND FLITS AGAINST THE RESET PATH
    if (released_once && unit_up != sync_history[3])
      fail($sformatf("router %0d: ready_out %s at core edge %0d after the reset rose, where the reset path gives %s",
                     PORT, unit_up ? "high" : "low", release_edges, sync_history[3] ? "high" : "low"));
    if (released_once && !sync_history[3] && (credit_in || flit_in))
      fail($sformatf("router %0d: %s from the unit while its router side is in reset", PORT,
                     credit_in ? "credit" : "flit"));
    if (credit_in && reset_reached && !first_credit_seen && release_edges != 0) begin
      first_credit_seen = 1;
      if (release_edges != FIRST_CREDIT_EDGE)
        fail($sformatf("router %0d: first credit after the core reset at edge %0d, not %0d", PORT,
                       release_edges, FIRST_CREDIT_EDGE));
    end

    // NOTHING WHILE THE PORT IS DOWN
    // The outputs sampled here were driven in the cycle after the last edge, in which the
    // unit's link_up held both ready pins as that edge sampled them.
    if (released_once && !link_was_up && (credit_in || flit_in))
      fail($sformatf("router %0d: %s from the unit in a cycle in which link_up was low, cycle %0d of the drop", PORT,
                     flit_in ? "flit" : "credit", down_cycles));

    // CREDITS FROM THE UNIT
    // Credits count only once the first reset has been released, because the
    // unit's outputs hold any value until that reset has acted.
    if (credit_in && released_once && link_was_up) begin
      if (credit_vc_in >= NUM_VC) begin
        fail($sformatf("router %0d: credit for VC %0d", PORT, credit_vc_in));
      end else begin
        credit[credit_vc_in]++;
        if (credit[credit_vc_in] > TXQ_DEPTH)
          fail($sformatf("router %0d: %0d credits held on VC %0d in one up period, more than the %0d queue entries",
                         PORT, credit[credit_vc_in], credit_vc_in, TXQ_DEPTH));
      end
    end

    // FLITS FROM THE UNIT
    // Like credits, flits count only once the first reset has been released.
    if (flit_in && released_once) take_flit(flit_value);

    // LINK STATE
    // Credits restart from zero on both sides in the first cycle that sees both pins high.
    active = unit_up && ready_pin;
    if (active) begin
      up_cycles++;
      down_cycles = 0;
    end else begin
      if (down_cycles == 0)
        for (int vc = 0; vc < NUM_VC; vc++) begin
          granted[vc] = 0;
          credit[vc] = 0;
          pending[vc] = 0;
        end
      down_cycles++;
      up_cycles = 0;
    end
    link_was_up = active;

    // UNIT CORE RESET
    // Ready_out falls only when the reset reaches the unit's router side, which also clears
    // every flit it had on the way out.
    if (last_unit_ready && !unit_up) begin
      for (int vc = 0; vc < NUM_VC; vc++) begin
        granted[vc] = 0;
        if (packet_open[vc]) source[vc].delete();
        packet_open[vc] = 0;
        if (open_source[vc] >= 0) cut_packet(UP + open_source[vc], vc, open_packet[vc],
                                              $sformatf("router %0d", PORT));
        open_source[vc] = -1;
      end
    end
    if (!last_unit_ready && unit_up) stream_window[DOWN + PORT] = 0;
    last_unit_ready = unit_up;

    // BUFFER DRAIN
    if (!router_cfg[PORT].drain_stall)
      for (int vc = 0; vc < NUM_VC; vc++)
        if (release_cycle[vc].size() != 0 && release_cycle[vc][0] <= cycle) begin
          void'(release_cycle[vc].pop_front());
          occupancy[vc]--;
          router_status[PORT].occupancy[vc] = occupancy[vc];
          if (active && up_cycles > 1) pending[vc]++;
        end

    // CREDITS TO THE UNIT
    // Credits restart in the first cycle both ready signals are seen high, one per free entry.
    // The credit probe puts one VC 0 credit at the edge before the first that counts and one at
    // that edge, and holds back the rest of VC 0 until its one flit arrives.
    if (active && up_cycles == 1)
      for (int vc = 0; vc < NUM_VC; vc++) pending[vc] = ROUTER_BUFFER - occupancy[vc] - granted[vc];
    if (active && up_cycles == 1 && probe_hold) begin
      probe_held = pending[0];
      pending[0] = 0;
    end
    next_credit_valid = 0;
    next_credit_vc = 0;
    if (router_cfg[PORT].credit_check && core_rst_n !== 1'b1) begin
      probe_armed = 1;
      router_cfg[PORT].credit_check = 0;
    end
    if (probe_armed && (release_edges == READY_RISE_EDGE - 1 || release_edges == READY_RISE_EDGE)) begin
      next_credit_valid = 1;
      if (release_edges == READY_RISE_EDGE) begin
        granted[0]++;
        probe_armed = 0;
        probe_hold = 1;
      end
    end else if (active) begin
      for (int i = 1; i <= NUM_VC; i++) begin
        int vc;
        vc = (return_turn + i) % NUM_VC;
        if (pending[vc] > 0) begin
          pending[vc]--;
          granted[vc]++;
          next_credit_valid = 1;
          next_credit_vc = vc;
          return_turn = vc;
          break;
        end
      end
    end

    // FLITS TO THE UNIT
    // Ready falls only between the packets that the router sends. A timed drop starts no new
    // packet until it has fallen, and raises the pin again after exactly its cycles.
    next_send_valid = 0;
    next_send_flit = '0;
    if (router_cfg[PORT].probe && !unit_up) begin
      probe_serial++;
      next_send_valid = 1;
      next_send_flit = make_flit(FROM_PROBE, PORT, probe_serial % NUM_VC, 0, 0, probe_serial, 1, 1);
    end else if (active) begin
      next_send_valid = pick_send(next_send_flit, !router_cfg[PORT].ready || drop_request != 0);
    end
    if (drop_left > 0) begin
      drop_left--;
      if (drop_left == 0) ready_pin = 1;
    end else if (drop_request > 0) begin
      if (ready_pin && !next_send_valid && !sending_packet()) begin
        lower_ready();
        drop_left = drop_request;
        drop_request = 0;
      end
    end else if (router_cfg[PORT].ready) begin
      ready_pin = 1;
    end else if (ready_pin && !next_send_valid && !sending_packet()) begin
      lower_ready();
    end

    router_status[PORT].idle = drop_request == 0 && drop_left == 0;
    for (int vc = 0; vc < NUM_VC; vc++) router_status[PORT].credits[vc] = credit[vc];
    for (int vc = 0; vc < NUM_VC; vc++)
      if (source[vc].size() != 0 || packet_open[vc] || open_source[vc] >= 0) router_status[PORT].idle = 0;

    send_valid <= next_send_valid;
    send_flit <= next_send_flit;
    receive_credit_valid <= next_credit_valid;
    receive_credit_vc <= next_credit_vc[VC_W-1:0];
    ready <= ready_pin;
  end

endmodule
