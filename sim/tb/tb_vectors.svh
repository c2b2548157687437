// test vectors and blocks

class Dictionary;
  string        name;
  int           identifier;
  int           length;
  byte unsigned data[$];
endclass

class VectorCase;
  string        name;
  Dictionary    dictionary;
  bit           dictionary_line;
  int           tag;
  int           status;
  int           declared;
  byte unsigned compressed[$];
  byte unsigned expected[$];
endclass

class Block;
  VectorCase    source;
  byte unsigned data[$];
  int           stream;
  int           tag;
  int           serial;
  int           offset;
  int           epoch;
  int           epoch_generation;
  int           disturb_mark;
  int           soft_mark;
  int           parity_mark;
  int           frame_size;
  bit           started;
  bit           stale;
  bit           retried;
endclass

VectorCase vectors[$];
Dictionary dictionaries[string];

function automatic int hex_digit(input byte character);
  if (character >= "0" && character <= "9")
    return character - "0";
  if (character >= "a" && character <= "f")
    return character - "a" + 10;
  if (character >= "A" && character <= "F")
    return character - "A" + 10;
  return -1;
endfunction

// append the hex bytes of a "c" or "d" line
function automatic bit append_hex(input string text, ref byte unsigned target[$]);
  int high;
  int low;
  if (text.len() % 2 != 0 || text.len() == 0)
    return 0;
  for (int index = 0; index < text.len(); index += 2) begin
    high = hex_digit(text.getc(index));
    low = hex_digit(text.getc(index + 1));
    if (high < 0 || low < 0)
      return 0;
    target.push_back(byte'(high * 16 + low));
  end
  return 1;
endfunction

// words of a line, separated by single spaces
function automatic void split_words(input string text, ref string words[$]);
  int start;
  words = {};
  start = 0;
  for (int index = 0; index <= text.len(); index++)
    if (index == text.len() || text.getc(index) == " ") begin
      words.push_back(index > start ? text.substr(start, index - 1) : "");
      start = index + 1;
    end
endfunction

// a decimal number, or -1 for anything else
function automatic int decimal_value(input string text);
  int value;
  if (text.len() == 0 || text.len() > 9)
    return -1;
  value = 0;
  for (int index = 0; index < text.len(); index++) begin
    if (text.getc(index) < "0" || text.getc(index) > "9")
      return -1;
    value = value * 10 + (text.getc(index) - "0");
  end
  return value;
endfunction

// read a vector file in the tests/cases format
function automatic int load_vectors(input string path);
  int        file;
  int        line_number;
  string     line;
  string     word;
  string     rest;
  VectorCase current;
  Dictionary pending;
  string     tokens[$];
  int        fields;
  int        compressed_length;
  int        loaded;

  file = $fopen(path, "r");
  if (file == 0) begin
    $display("ERROR cannot open vector file %s", path);
    return -1;
  end
  loaded = 0;
  line_number = 0;
  current = null;
  pending = null;
  while ($fgets(line, file)) begin
    line_number++;
    while (line.len() > 0 && (line.getc(line.len() - 1) == "\n" || line.getc(line.len() - 1) == "\r"))
      line = line.substr(0, line.len() - 2);
    if (line.len() == 0 || line.getc(0) == "#")
      continue;
    word = "";
    rest = "";
    for (int index = 0; index < line.len(); index++)
      if (line.getc(index) == " ") begin
        word = line.substr(0, index - 1);
        rest = line.substr(index + 1, line.len() - 1);
        break;
      end
    if (word == "")
      word = line;

    // dictionary records ahead of the cases that name them
    if (word == "dictionary" && current == null && pending == null) begin
      pending = new;
      split_words(rest, tokens);
      if (tokens.size() == 3) begin
        pending.name = tokens[0];
        pending.identifier = decimal_value(tokens[1]);
        pending.length = decimal_value(tokens[2]);
      end
      if (tokens.size() != 3 || pending.identifier < 0 || pending.identifier > 255 ||
          pending.length < 1 || pending.length > 4096) begin
        $display("ERROR %s:%0d: dictionary line needs a name, an identifier of 0 to 255 and a length of 1 to 4096",
                 path, line_number);
        $fclose(file);
        return -1;
      end
      if (dictionaries.exists(pending.name) || pending.name == "none") begin
        $display("ERROR %s:%0d: dictionary name %s used twice", path, line_number, pending.name);
        $fclose(file);
        return -1;
      end
    end else if (word == "y" && pending != null) begin
      if (rest.len() > 64 || !append_hex(rest, pending.data) || pending.data.size() > pending.length) begin
        $display("ERROR %s:%0d: bad dictionary hex", path, line_number);
        $fclose(file);
        return -1;
      end
    end else if (line == "end" && pending != null) begin
      if (pending.data.size() != pending.length) begin
        $display("ERROR %s:%0d: dictionary %s has %0d bytes, its line says %0d", path, line_number,
                 pending.name, pending.data.size(), pending.length);
        $fclose(file);
        return -1;
      end
      dictionaries[pending.name] = pending;
      pending = null;

    // cases
    end else if (word == "case" && current == null && pending == null) begin
      current = new;
      current.name = rest;
      current.tag = -1;
    end else if (word == "dict" && current != null && current.tag < 0 && !current.dictionary_line) begin
      current.dictionary_line = 1;
      if (rest != "none" && !dictionaries.exists(rest)) begin
        $display("ERROR %s:%0d: case %s names dictionary '%s', which no earlier record defines",
                 path, line_number, current.name, rest);
        $fclose(file);
        return -1;
      end
      if (rest != "none")
        current.dictionary = dictionaries[rest];
    end else if (word == "block" && current != null && current.tag < 0) begin
      fields = $sscanf(rest, "%d %d %d %d", current.tag, current.status, current.declared,
                       compressed_length);
      if (fields != 4) begin
        $display("ERROR %s:%0d: block line needs four fields", path, line_number);
        $fclose(file);
        return -1;
      end
    end else if (word == "c" && current != null && current.tag >= 0) begin
      if (!append_hex(rest, current.compressed)) begin
        $display("ERROR %s:%0d: bad hex", path, line_number);
        $fclose(file);
        return -1;
      end
    end else if (word == "d" && current != null && current.tag >= 0) begin
      if (!append_hex(rest, current.expected)) begin
        $display("ERROR %s:%0d: bad hex", path, line_number);
        $fclose(file);
        return -1;
      end
    end else if (line == "end" && current != null && current.tag >= 0) begin
      if (current.compressed.size() != compressed_length ||
          (current.status == 0 && current.expected.size() != current.declared)) begin
        $display("ERROR %s:%0d: case %s has the wrong byte count", path, line_number, current.name);
        $fclose(file);
        return -1;
      end
      vectors.push_back(current);
      loaded++;
      current = null;
    end else begin
      $display("ERROR %s:%0d: unexpected line '%s'", path, line_number, line);
      $fclose(file);
      return -1;
    end
  end
  $fclose(file);
  if (current != null || pending != null) begin
    $display("ERROR %s: file ends inside a case or a dictionary", path);
    return -1;
  end
  return loaded;
endfunction

// cases whose name starts with a prefix, in file order
function automatic void select_cases(input string prefix, ref VectorCase found[$]);
  found = {};
  foreach (vectors[index])
    if (vectors[index].name.len() >= prefix.len() &&
        vectors[index].name.substr(0, prefix.len() - 1) == prefix)
      found.push_back(vectors[index]);
endfunction

function automatic VectorCase find_case(input string name);
  foreach (vectors[index])
    if (vectors[index].name == name)
      return vectors[index];
  return null;
endfunction

function automatic Dictionary find_dictionary(input string name);
  if (dictionaries.exists(name))
    return dictionaries[name];
  return null;
endfunction
