// Reference case files
`timescale 1ns/1ps
module case_data;
  `include "cases.svh"

  localparam int PAIRS = CASE_SAMPLES / 2;

  typedef bit [31:0] word_list [$];

  word_list  stream_static;
  word_list  stream_offset;
  word_list  labels_static;
  word_list  labels_offset;
  word_list  recovery_streams [string];
  word_list  recovery_labels [string];
  word_list  profile_trained;
  word_list  frozen_even;
  word_list  frozen_odd;
  word_list  adapt;
  word_list  fast;
  word_list  profile_saturating;
  word_list  saturating;
  real       float_lms_error_power = 0;
  real       model_error_power = 0;
  real       model_mean_e2 = 0;
  int        errors = 0;
  string     folder = "tests/cases/";

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL case files: %s", message);
  endfunction

  function automatic int hex_digit(byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  // Read one word a line with exactly the given number of hex digits
  function automatic word_list read_hex(string name, int digits, int expected);
    word_list words;
    string line;
    int handle;
    int number;
    handle = $fopen({folder, name}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s%s", folder, name));
      return words;
    end
    number = 0;
    while ($fgets(line, handle) > 0) begin
      int position;
      int count;
      bit [31:0] value;
      number++;
      position = 0;
      while (position < line.len() && (line[position] == " " || line[position] == "\t")) position++;
      if (position >= line.len() || line[position] == "\n" || line[position] == "\r") continue;
      if (line.substr(position, position + 1) == "//") continue;
      count = 0;
      value = 0;
      while (position < line.len() && hex_digit(line[position]) >= 0) begin
        value = (value << 4) | 32'(hex_digit(line[position]));
        count++;
        position++;
      end
      while (position < line.len() && (line[position] == " " || line[position] == "\t")) position++;
      if (count != digits || !(position >= line.len() || line[position] == "\n" || line[position] == "\r"
                                || line.substr(position, position + 1) == "//")) begin
        fail($sformatf("%s line %0d is not %0d hex digits: %s", name, number, digits, line));
        continue;
      end
      words.push_back(value);
    end
    $fclose(handle);
    if (words.size() != expected)
      fail($sformatf("%s holds %0d words, %0d expected", name, words.size(), expected));
    return words;
  endfunction

  // Read the 'name value' lines of the error power figures
  function automatic void read_power(string name);
    string line;
    string key;
    real value;
    int handle;
    int found;
    handle = $fopen({folder, name}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s%s", folder, name));
      return;
    end
    found = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%s %f", key, value) != 2) begin
        fail($sformatf("%s: cannot read line %s", name, line));
        continue;
      end
      case (key)
        "float_lms_error_power": begin float_lms_error_power = value; found |= 1; end
        "model_error_power_P": begin model_error_power = value; found |= 2; end
        "model_mean_e2_last_block": begin model_mean_e2 = value; found |= 4; end
        default: fail($sformatf("%s: unknown figure %s", name, key));
      endcase
    end
    $fclose(handle);
    if (found != 7) fail($sformatf("%s lacks a figure", name));
    if (float_lms_error_power <= 0.0) fail($sformatf("%s: float_lms_error_power not positive", name));
  endfunction

  task automatic load();
    if ($value$plusargs("cases=%s", folder) && folder.len() > 0 && folder[folder.len() - 1] != "/")
      folder = {folder, "/"};
    stream_static = read_hex("stream_static.hex", 5, CASE_SAMPLES);
    stream_offset = read_hex("stream_offset.hex", 5, CASE_SAMPLES);
    labels_static = read_hex("tx_labels_static.hex", 2, PAIRS);
    labels_offset = read_hex("tx_labels_offset.hex", 2, PAIRS);
    profile_trained = read_hex("profile_trained.hex", 8, CASE_PROFILE_WORDS);
    frozen_even = read_hex("expect_frozen_even.hex", 8, CASE_FROZEN_EVEN_WORDS);
    frozen_odd = read_hex("expect_frozen_odd.hex", 8, CASE_FROZEN_ODD_WORDS);
    adapt = read_hex("expect_adapt.hex", 8, CASE_ADAPT_WORDS);
    fast = read_hex("expect_fast.hex", 8, CASE_FAST_WORDS);
    profile_saturating = read_hex("profile_saturating.hex", 8, CASE_PROFILE_WORDS);
    saturating = read_hex("expect_saturating.hex", 8, CASE_SATURATING_WORDS);
    read_stream("offset_quiet");
    read_stream("plus10k");
    read_stream("plus10k_quiet");
    read_stream("minus10k");
    read_stream("minus10k_quiet");
    read_stream("zero");
    read_stream("zero_quiet");
    read_stream("plus44_quiet");
    read_stream("plus64");
    read_stream("plus64_quiet");
    read_stream("minus150");
    read_stream("minus150_quiet");
    read_power("expect_power.txt");
    $display("case files: %0d samples, %0d taps, %0d + %0d frozen words, %0d adapt words, float LMS error power %0.1f",
             stream_static.size(), profile_trained.size(), frozen_even.size(), frozen_odd.size(), adapt.size(),
             float_lms_error_power);
  endtask

  // Read a stream and its labels by name
  function automatic void read_stream(string name);
    recovery_streams[name] = read_hex({"stream_", name, ".hex"}, 5, CASE_SAMPLES);
    recovery_labels[name] = read_hex({"tx_labels_", name, ".hex"}, 2, PAIRS);
  endfunction

  // Look up the frozen-tap word of a pair, counted round the stream from the first pair of the
  // pairing. Pairs whose window wraps round the stream end have no reference word.
  function automatic bit frozen_word(bit odd, longint pair, output bit [31:0] word);
    longint position;
    position = pair % PAIRS;
    if (position < 0) position += PAIRS;
    position -= CASE_FIRST_WORD_PAIR;
    word = 0;
    if (position < 0) return 0;
    if (odd) begin
      if (position >= frozen_odd.size()) return 0;
      word = frozen_odd[position];
    end else begin
      if (position >= frozen_even.size()) return 0;
      word = frozen_even[position];
    end
    return 1;
  endfunction
endmodule
