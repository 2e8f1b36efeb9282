// ---------------------------------------------------------------------
// unit_bench.sv
// Plusargs, vector files and verdict of the unit benches
// ---------------------------------------------------------------------

`timescale 1ns/1ps

package unit_bench;

  // fields of one vector line
  typedef logic [199:0] hex_fields [3];

  // ------------------------------------------------------------------
  // Plusargs
  // ------------------------------------------------------------------

  function automatic string plusarg_text(string name, string fallback);
    string value;

    if (!$value$plusargs({name, "=%s"}, value)) begin
      value = fallback;
    end
    return value;
  endfunction

  function automatic int plusarg_number(string name, int fallback);
    string value;

    value = plusarg_text(name, "");
    return (value == "") ? fallback : value.atoi();
  endfunction

  // ------------------------------------------------------------------
  // Vector files
  // ------------------------------------------------------------------

  // A line that starts with a slash, or has fewer hex fields than the
  // count, is skipped.
  function automatic void read_hex(string path, int count, ref hex_fields rows [$]);
    int        file;
    string     line;
    int        found;
    hex_fields fields;

    rows.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (line[0] != "/") begin
        fields = '{default: '0};
        case (count)
          1: found = $sscanf(line, "%h", fields[0]);
          2: found = $sscanf(line, "%h %h", fields[0], fields[1]);
          default: found = $sscanf(line, "%h %h %h", fields[0], fields[1], fields[2]);
        endcase
        if (found == count) begin
          rows.push_back(fields);
        end
      end
    end
    $fclose(file);
  endfunction

  // ------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------

  task automatic finish_bench(bit passed);
    if (passed) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endpackage
