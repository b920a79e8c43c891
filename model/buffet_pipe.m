const
  CONFIGS : 4;
  STRIPS : 2;
  WORDS : 30;
  BANKS : 6;
  BANK_WORDS : 4;
  PHYSICAL : BANKS * BANK_WORDS;
  BUFFER : 2;

  -- switches for the recorded cases
  WRITE_WINS : true;
  BYPASS : true;
  SEND_DROPS_CREDIT : false;

type
  Config : 0..CONFIGS-1;
  Address : 0..PHYSICAL-1;
  Bank : 0..BANKS-1;
  Level : 0..PHYSICAL;
  Strip : 0..STRIPS-1;
  WordCount : 0..WORDS;
  Tag : 0..STRIPS*WORDS-1;
  Number : 0..255;
  Phase : enum { reading, shrinking, finished };

  Entry : record
    address : Address;
    word : Tag;
  end;

var
  config : Config;
  strip : Strip;

  -- producer and data path
  sent : WordCount;
  counter : Level;
  out_reg : Tag;
  link_data : Tag;
  in_reg : Tag;

  -- credit path
  shrink_reg : Level;
  link_credit : Level;
  credit_reg : Level;

  -- buffet_ctrl
  head : Address;
  tail : Address;
  occupancy : Level;
  buffer : array [0..BUFFER-1] of Entry;
  buffered : 0..BUFFER;
  memory : array [Address] of Tag;

  -- window_seq
  x : 0..7;
  y : 0..7;
  read : 0..31;
  step : 0..7;
  phase : Phase;

  -- bookkeeping for the checks
  filled : WordCount;
  shrunk : WordCount;

-- configurations

function width() : Number;
begin
  switch config
    case 0: return 4;
    case 1: return 4;
    case 2: return 2;
    case 3: return 3;
  end;
  return 0;
end;

function rows() : Number;
begin
  switch config
    case 0: return 4;
    case 1: return 4;
    case 2: return 3;
    case 3: return 5;
  end;
  return 0;
end;

function kernel() : Number;
begin
  switch config
    case 0: return 1;
    case 1: return 3;
    case 2: return 1;
    case 3: return 3;
  end;
  return 0;
end;

function stride() : Number;
begin
  switch config
    case 0: return 1;
    case 1: return 1;
    case 2: return 2;
    case 3: return 2;
  end;
  return 0;
end;

function pixel_words() : Number;
begin
  switch config
    case 0: return 1;
    case 1: return 1;
    case 2: return 2;
    case 3: return 2;
  end;
  return 0;
end;

-- geometry

function out_width() : Number;
begin
  return (width() - kernel()) / stride() + 1;
end;

function out_rows() : Number;
begin
  return (rows() - kernel()) / stride() + 1;
end;

function strip_words() : Number;
begin
  return width() * rows() * pixel_words();
end;

function capacity() : Number;
var row, words : Number;
begin
  row := width() * pixel_words();
  words := ((kernel() - 1) * width() + kernel()) * pixel_words();
  if stride() = 2 then
    words := words + row;
  end;
  words := (words + row - 1) / row * row;
  if words > PHYSICAL then
    words := PHYSICAL;
  end;
  return words;
end;

function window_reads() : Number;
begin
  return kernel() * kernel() * pixel_words();
end;

function read_offset() : Number;
var row_length, ky, kx, word : Number;
begin
  row_length := kernel() * pixel_words();
  ky := read / row_length;
  kx := (read % row_length) / pixel_words();
  word := read % pixel_words();
  return (ky * width() + kx) * pixel_words() + word;
end;

-- shrinks after the pixel at x, y: the rest of the row from the head, then
-- whole rows one at a time
function extra_rows() : Number;
begin
  if x < out_width() - 1 then
    return 0;
  elsif y < out_rows() - 1 then
    return stride() - 1;
  else
    return rows() - y * stride() - 1;
  end;
end;

function shrink_amount() : Number;
begin
  if x < out_width() - 1 then
    return stride() * pixel_words();
  elsif step > 0 then
    return width() * pixel_words();
  else
    return (width() - (out_width() - 1) * stride()) * pixel_words();
  end;
end;

function bank_of(address : Address) : Bank;
begin
  return address / BANK_WORDS;
end;

function words_in_flight() : Number;
var count : Number;
begin
  count := 0;
  if !isundefined(out_reg) then count := count + 1; end;
  if !isundefined(link_data) then count := count + 1; end;
  if !isundefined(in_reg) then count := count + 1; end;
  return count;
end;

function strip_done() : boolean;
begin
  return phase = finished & sent = strip_words() & counter = capacity() & occupancy = 0;
end;

function first_word() : Number;
begin
  return strip * WORDS;
end;

procedure next_pixel();
begin
  read := 0;
  if x < out_width() - 1 then
    x := x + 1;
    phase := reading;
  elsif y < out_rows() - 1 then
    x := 0;
    y := y + 1;
    phase := reading;
  else
    undefine x;
    undefine y;
    undefine read;
    phase := finished;
  end;
end;

-- a start clears the pointers and the write buffer as well as reloading the counter
procedure start_strip();
begin
  sent := 0;
  counter := capacity();
  head := 0;
  tail := 0;
  occupancy := 0;
  undefine buffer;
  buffered := 0;
  x := 0;
  y := 0;
  read := 0;
  step := 0;
  phase := reading;
  filled := 0;
  shrunk := 0;
end;

-- reset

ruleset c : Config do
  startstate "reset"
    config := c;
    strip := 0;
    undefine out_reg;
    undefine link_data;
    undefine in_reg;
    shrink_reg := 0;
    link_credit := 0;
    credit_reg := 0;
    undefine memory;
    start_strip();
  end;
end;

-- produce and request are free choices that stand for stalls upstream, in the
-- lanes or on the down link. Request 2 also shrinks with the last read of a window.
ruleset produce : boolean; request : 0..2 do
  rule "clock"
    true
  ==>
  var reading_now, shrinking_now, bank_read, hit, drain, send : boolean;
      offset, amount, hit_index : Number;
      address : Address;
      data : Tag;
  begin
    -- request of this cycle
    reading_now := false;
    shrinking_now := false;
    offset := 0;
    amount := 0;
    if request > 0 & phase = reading then
      reading_now := true;
      offset := read_offset();
      if request = 2 & read + 1 = window_reads() then
        shrinking_now := true;
        amount := shrink_amount();
      end;
    elsif request > 0 & phase = shrinking then
      shrinking_now := true;
      amount := shrink_amount();
    end;

    -- requests that can never be served
    if reading_now & offset >= capacity() then
      error "read beyond capacity";
    end;
    if shrinking_now & amount > capacity() then
      error "shrink beyond capacity";
    end;

    -- stall beyond the occupancy
    if (reading_now & offset >= occupancy) | (shrinking_now & amount > occupancy) then
      reading_now := false;
      shrinking_now := false;
    end;

    -- write buffer bypass and bank arbitration
    hit := false;
    hit_index := 0;
    bank_read := false;
    address := 0;
    if reading_now then
      address := (head + offset) % PHYSICAL;
      for i : 0..BUFFER-1 do
        if BYPASS & i < buffered & buffer[i].address = address then
          assert !hit "two buffered words for one address";
          hit := true;
          hit_index := i;
        end;
      end;
      if !hit then
        if WRITE_WINS & buffered = BUFFER & bank_of(buffer[0].address) = bank_of(address) then
          reading_now := false;
          shrinking_now := false;
        else
          bank_read := true;
        end;
      end;
    end;

    -- read data
    if reading_now then
      if hit then
        data := buffer[hit_index].word;
      else
        assert !isundefined(memory[address]) "read of a free word";
        data := memory[address];
      end;
      assert data = first_word() + shrunk + offset "read returned the wrong word";
    end;

    -- write from the buffer
    drain := buffered > 0;
    if bank_read & drain then
      if bank_of(buffer[0].address) = bank_of(address) then
        drain := false;
      end;
    end;
    if drain then
      assert isundefined(memory[buffer[0].address]) "word overwritten before its shrink";
      -- a word shrunk while still buffered leaves its bank word free
      if buffer[0].word >= first_word() + shrunk then
        memory[buffer[0].address] := buffer[0].word;
      end;
      if buffered = 2 then
        buffer[0] := buffer[1];
      end;
      buffered := buffered - 1;
      undefine buffer[buffered];
    end;

    -- fill from the input register, against the occupancy at the start of the cycle
    if !isundefined(in_reg) then
      if occupancy >= capacity() then
        error "fill with the buffet at capacity";
      end;
      assert in_reg = first_word() + filled "fill out of order";
      if buffered = BUFFER then
        error "fill arrived at a full write buffer";
      end;
      buffer[buffered].address := tail;
      buffer[buffered].word := in_reg;
      buffered := buffered + 1;
      tail := (tail + 1) % PHYSICAL;
      filled := filled + 1;
      occupancy := occupancy + 1;
    end;

    -- shrink after the read of the same cycle
    if shrinking_now then
      for i : 0..PHYSICAL-1 do
        if i < amount & !isundefined(memory[(head + i) % PHYSICAL]) then
          undefine memory[(head + i) % PHYSICAL];
        end;
      end;
      head := (head + amount) % PHYSICAL;
      occupancy := occupancy - amount;
      shrunk := shrunk + amount;
    end;

    -- credit path, shrink to counter in four registers
    send := produce & counter > 0 & sent < strip_words();
    if send then
      counter := counter - 1;
    end;
    if !(SEND_DROPS_CREDIT & send) then
      counter := counter + credit_reg;
    end;
    credit_reg := link_credit;
    link_credit := shrink_reg;
    if shrinking_now then
      shrink_reg := amount;
    else
      shrink_reg := 0;
    end;

    -- data path, three registers to the buffet
    if isundefined(link_data) then
      undefine in_reg;
    else
      in_reg := link_data;
    end;
    if isundefined(out_reg) then
      undefine link_data;
    else
      link_data := out_reg;
    end;
    if send then
      out_reg := first_word() + sent;
      sent := sent + 1;
    else
      undefine out_reg;
    end;

    -- window_seq
    if reading_now & read + 1 < window_reads() then
      read := read + 1;
    elsif reading_now & !shrinking_now then
      phase := shrinking;
    elsif shrinking_now & step < extra_rows() then
      phase := shrinking;
      step := step + 1;
    elsif shrinking_now then
      step := 0;
      next_pixel();
    end;
  end;
end;

-- the top starts the next strip only after this stage reports done
rule "next strip"
  strip < STRIPS - 1 & strip_done()
==>
begin
  strip := strip + 1;
  start_strip();
end;

-- properties

invariant "tail follows head"
  tail = (head + occupancy) % PHYSICAL;

invariant "credits conserved"
  counter + credit_reg + link_credit + shrink_reg + words_in_flight() + occupancy
    = capacity();

invariant "occupancy within capacity"
  occupancy <= capacity();

liveness "run completes"
  strip = STRIPS - 1 & strip_done() & buffered = 0;
