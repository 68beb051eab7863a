-- Link credit protocol, one data direction, message level

-- Sizes
-- Counts wrap at MODULUS, which must exceed twice the buffer plus the largest
-- packet so that the signed credit check reads every reachable difference.
const
  MODULUS: 32;
  BUFFER: 4;
  SLOTS: 2;

-- Protocol choices
-- Each switch is a rule that this model found necessary. Setting one to false
-- replays the counterexample listed in the model notes.
const
  ROUND_IN_TRAINING: true;
  IDLE_BEFORE_UP: true;
  CUT_PACKET_WHEN_FULL: true;

type
  count_t: 0..MODULUS-1;
  fill_t: 0..BUFFER;
  rows_t: 1..2;
  sent_t: 0..2;
  state_t: enum { TRAIN, IDLE, UP };

  link_t: record
    state: state_t;
    round: boolean;
    taken: boolean;
    peer_round: boolean;
    acked: boolean;
    sent: sent_t;
  end;

  kind_t: enum { TRAINING, IDLE_WORD, DATA, CREDIT };

  packet_t: record
    kind: kind_t;
    round: boolean;
    ack: boolean;
    echo: boolean;
    charged: count_t;
    freed: count_t;
    rows: rows_t;
    stale: boolean;
  end;

  channel_t: record
    packets: array [0..SLOTS-1] of packet_t;
    count: 0..SLOTS;
  end;

var
  -- Transmit side of end X
  sender: link_t;
  sender_charged: count_t;
  sender_peer_freed: count_t;
  sender_stale: boolean;
  credit_limit: rows_t;

  -- Receive side of end Y, with the credit packets of its transmit side
  receiver: link_t;
  receiver_accounted: count_t;
  receiver_freed: count_t;
  receiver_fill: fill_t;
  receiver_sent_freed: count_t;
  receiver_refresh: boolean;

  forward: channel_t;
  backward: channel_t;


-- Count arithmetic
function wrap(value: 0..4*MODULUS): count_t;
begin
  return value % MODULUS;
end;

function difference(later: count_t; earlier: count_t): count_t;
begin
  return (later + MODULUS - earlier) % MODULUS;
end;

function signed(value: count_t): -MODULUS..MODULUS;
begin
  if value >= MODULUS / 2 then
    return value - MODULUS;
  end;
  return value;
end;

-- Channels
function has_room(channel: channel_t): boolean;
begin
  return channel.count < SLOTS;
end;

procedure push(var channel: channel_t; packet: packet_t);
begin
  channel.packets[channel.count] := packet;
  channel.count := channel.count + 1;
end;

procedure pop(var channel: channel_t);
begin
  for slot: 0..SLOTS-2 do
    channel.packets[slot] := channel.packets[slot + 1];
  end;
  undefine channel.packets[SLOTS-1];
  channel.count := channel.count - 1;
end;

function head_is(channel: channel_t; kind: kind_t): boolean;
begin
  return channel.count > 0 & channel.packets[0].kind = kind;
end;

-- Training
procedure restart(var link: link_t);
begin
  link.state := TRAIN;
  link.round := !link.round;
  link.taken := false;
  undefine link.peer_round;
  link.acked := false;
  link.sent := 0;
end;

procedure leave_training(var link: link_t);
begin
  undefine link.taken;
  undefine link.acked;
  undefine link.sent;
end;

function training_set(link: link_t): packet_t;
var
  packet: packet_t;
begin
  undefine packet;
  packet.kind := TRAINING;
  packet.ack := link.taken;
  if ROUND_IN_TRAINING then
    packet.round := link.round;
    if link.taken then
      packet.echo := link.peer_round;
    end;
  end;
  return packet;
end;

procedure count_training_set(var link: link_t);
begin
  if link.taken & link.sent < 2 then
    link.sent := link.sent + 1;
  end;
end;

-- A training set at an end that is past training is either one of the last
-- sets of the same training, which are ignored, or a restart by the peer. The
-- round is one bit, so a peer that restarts twice is still caught by ack 0.
function restarts(link: link_t; packet: packet_t): boolean;
begin
  if link.state = TRAIN then
    return false;
  end;
  if ROUND_IN_TRAINING then
    return !packet.ack | packet.round != link.peer_round;
  end;
  return true;
end;

procedure take_training_set(var link: link_t; packet: packet_t);
begin
  if ROUND_IN_TRAINING then
    if link.taken & packet.round != link.peer_round then
      link.sent := 0;
    end;
    link.peer_round := packet.round;
    link.acked := packet.ack & packet.echo = link.round;
  else
    link.acked := link.acked | packet.ack;
  end;
  link.taken := true;
end;

function trained(link: link_t): boolean;
begin
  return link.state = TRAIN & link.taken & link.acked & link.sent = 2;
end;

procedure finish_training(var link: link_t);
begin
  leave_training(link);
  if IDLE_BEFORE_UP then
    link.state := IDLE;
  else
    link.state := UP;
  end;
end;

procedure sender_restart();
begin
  restart(sender);
  undefine sender_charged;
  undefine sender_peer_freed;
  undefine sender_stale;
end;

-- Checker state: training sets, fields and data of the sender that belong to
-- an earlier training of the receiver are marked stale.
procedure receiver_restart();
begin
  restart(receiver);
  undefine receiver_sent_freed;
  undefine receiver_refresh;
  for slot: 0..SLOTS-1 do
    if slot < forward.count & forward.packets[slot].kind = DATA then
      forward.packets[slot].stale := true;
    end;
    if slot < backward.count & backward.packets[slot].kind = TRAINING then
      backward.packets[slot].stale := true;
    end;
  end;
  if !isundefined(sender_stale) then
    sender_stale := true;
  end;
end;

procedure sender_up();
begin
  sender.state := UP;
end;

procedure receiver_up();
begin
  receiver.state := UP;
  receiver_sent_freed := receiver_freed;
  receiver_refresh := false;
end;

startstate "after both port resets"
begin
  undefine sender;
  sender.round := false;
  restart(sender);
  undefine sender_charged;
  undefine sender_peer_freed;
  undefine sender_stale;
  credit_limit := 2;

  undefine receiver;
  receiver.round := false;
  restart(receiver);
  receiver_accounted := 0;
  receiver_freed := 0;
  receiver_fill := 0;
  undefine receiver_sent_freed;
  undefine receiver_refresh;

  undefine forward;
  forward.count := 0;
  undefine backward;
  backward.count := 0;
end;

-- Sender link
rule "sender sends a training set"
  sender.state = TRAIN & has_room(forward)
==>
begin
  push(forward, training_set(sender));
  count_training_set(sender);
end;

rule "sender finishes training"
  trained(sender)
==>
begin
  finish_training(sender);
  if sender.state = UP then
    sender_up();
  end;
end;

rule "sender sends an idle word"
  sender.state != TRAIN & has_room(forward)
==>
var
  packet: packet_t;
begin
  undefine packet;
  packet.kind := IDLE_WORD;
  push(forward, packet);
end;

-- A loss is taken only with nothing in flight. This stands for a link round
-- trip shorter than the two training cycles that an end sends with ack 1
-- before it can be up, so nothing sent before a loss outlives the training.
rule "sender loses the link"
  (sender.state != TRAIN | sender.taken) & forward.count = 0 & backward.count = 0
==>
begin
  sender_restart();
end;

ruleset rows: rows_t do
  rule "sender starts a data packet"
    sender.state = UP & has_room(forward) &
    signed(wrap(sender_charged + 2 * rows + MODULUS - sender_peer_freed)) <= 2 * credit_limit
  ==>
  var
    packet: packet_t;
  begin
    undefine packet;
    packet.kind := DATA;
    packet.charged := sender_charged;
    packet.rows := rows;
    packet.stale := sender_stale;
    push(forward, packet);
    sender_charged := wrap(sender_charged + 2 * rows);
  end;

  rule "credit limit write"
    credit_limit != rows
  ==>
  begin
    credit_limit := rows;
  end;
end;

rule "sender receives a training set"
  head_is(backward, TRAINING)
==>
begin
  if restarts(sender, backward.packets[0]) then
    sender_restart();
  end;
  if sender.state = TRAIN then
    sender_charged := backward.packets[0].charged;
    sender_peer_freed := backward.packets[0].freed;
    sender_stale := backward.packets[0].stale;
    take_training_set(sender, backward.packets[0]);
  end;
  pop(backward);
end;

rule "sender receives an idle word"
  head_is(backward, IDLE_WORD)
==>
begin
  if sender.state = IDLE then
    sender_up();
  end;
  pop(backward);
end;

rule "sender receives a credit packet"
  head_is(backward, CREDIT)
==>
begin
  if sender.state = IDLE then
    sender_up();
  end;
  if sender.state = UP then
    sender_peer_freed := backward.packets[0].freed;
  end;
  pop(backward);
end;

-- Receiver link
rule "receiver sends a training set"
  receiver.state = TRAIN & has_room(backward)
==>
var
  packet: packet_t;
begin
  packet := training_set(receiver);
  packet.charged := receiver_accounted;
  packet.freed := receiver_freed;
  packet.stale := false;
  push(backward, packet);
  count_training_set(receiver);
end;

rule "receiver finishes training"
  trained(receiver)
==>
begin
  finish_training(receiver);
  if receiver.state = UP then
    receiver_up();
  end;
end;

rule "receiver sends an idle word"
  receiver.state = IDLE & has_room(backward)
==>
var
  packet: packet_t;
begin
  undefine packet;
  packet.kind := IDLE_WORD;
  push(backward, packet);
end;

rule "receiver loses the link"
  (receiver.state != TRAIN | receiver.taken) & forward.count = 0 & backward.count = 0
==>
begin
  receiver_restart();
end;

rule "host reads a row"
  receiver_fill >= 2
==>
begin
  receiver_fill := receiver_fill - 2;
  receiver_freed := wrap(receiver_freed + 2);
end;

rule "receiver sends a skip packet"
  receiver.state = UP & !receiver_refresh
==>
begin
  receiver_refresh := true;
end;

rule "receiver sends a credit packet"
  receiver.state = UP & has_room(backward) &
  (receiver_freed != receiver_sent_freed | receiver_refresh)
==>
var
  packet: packet_t;
begin
  undefine packet;
  packet.kind := CREDIT;
  packet.freed := receiver_freed;
  push(backward, packet);
  receiver_sent_freed := receiver_freed;
  receiver_refresh := false;
end;

rule "receiver receives a training set"
  head_is(forward, TRAINING)
==>
begin
  if restarts(receiver, forward.packets[0]) then
    receiver_restart();
  end;
  if receiver.state = TRAIN then
    take_training_set(receiver, forward.packets[0]);
  end;
  pop(forward);
end;

rule "receiver receives an idle word"
  head_is(forward, IDLE_WORD)
==>
begin
  if receiver.state = IDLE then
    receiver_up();
  end;
  pop(forward);
end;

rule "receiver receives a good data packet"
  head_is(forward, DATA)
==>
var
  charged: count_t;
  words: 2..4;
begin
  if receiver.state = IDLE then
    receiver_up();
  end;
  if receiver.state = TRAIN then
    assert forward.packets[0].stale "data packet of this training reaches a training receiver";
  else
    charged := forward.packets[0].charged;
    words := 2 * forward.packets[0].rows;
    if charged != receiver_accounted then
      receiver_freed := wrap(receiver_freed + difference(charged, receiver_accounted));
      receiver_accounted := charged;
    end;
    assert receiver_fill + words <= BUFFER "good data packet overflows the receive buffer";
    receiver_fill := receiver_fill + words;
    receiver_accounted := wrap(receiver_accounted + words);
  end;
  pop(forward);
end;

-- A corrupted length can make the receiver store more words than were charged.
ruleset rows: rows_t do
  rule "receiver receives a corrupted data packet"
    head_is(forward, DATA)
  ==>
  begin
    if receiver.state != TRAIN & !CUT_PACKET_WHEN_FULL then
      assert receiver_fill + 2 * rows <= BUFFER "corrupted data packet overwrites unread words";
    end;
    pop(forward);
  end;
end;

-- Lossy channels
rule "forward packet lost"
  forward.count > 0
==>
begin
  pop(forward);
end;

rule "backward packet lost"
  backward.count > 0
==>
begin
  pop(backward);
end;

-- Properties
invariant "receiver holds exactly its accounted words"
  difference(receiver_accounted, receiver_freed) = receiver_fill;

invariant "sender never counts fewer words than the receiver holds"
  sender.state = UP ->
  signed(difference(difference(sender_charged, sender_peer_freed), receiver_fill)) >= 0;

invariant "sender credit stays within the buffer"
  sender.state = UP -> signed(difference(sender_charged, sender_peer_freed)) <= BUFFER;

liveness "every credit returns once traffic stops"
  sender.state = UP & receiver.state = UP & receiver_fill = 0 &
  forward.count = 0 & backward.count = 0 &
  sender_charged = sender_peer_freed;
