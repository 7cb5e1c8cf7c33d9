// Issue window

module issue_window (
  input  logic             clk,
  input  logic             reset,
  input  logic             head_valid,
  input  logic [53:0]      head_entry,
  output logic             pop,
  output logic [1:0]       issue_valid,
  output logic [1:0][5:0]  issue_pixel,
  output logic [1:0][19:0] issue_time
);

  // Events are {pixel, time}, oldest in place 0
  logic [25:0] place [4];
  logic [25:0] place_next [4];
  logic [2:0]  count;
  logic [2:0]  count_next;

  logic        banks_differ;
  logic        issue_two;
  logic [2:0]  issued;
  logic [2:0]  remaining;
  logic [1:0]  shift;
  logic [2:0]  added;
  logic [25:0] head_first;
  logic [25:0] head_second;
  logic        head_two;

  // Unpack the head entry, moving a lone slot 1 event first
  assign head_first = head_entry[26] ? head_entry[25:0] : head_entry[52:27];
  assign head_second = head_entry[52:27];
  assign head_two = head_entry[26] & head_entry[53];

  // Pair the two oldest events when their banks differ
  assign banks_differ = place[0][21:20] != place[1][21:20];
  assign issue_two = (count >= 3'd2) & banks_differ;
  assign issued = issue_two ? 3'd2 : {2'b00, count != 3'd0};
  assign remaining = count - issued;
  assign shift = issued[1:0];

  // Pop when two places are free after the issue
  // Only a full window that issues one event keeps three, so the pop
  // needs the bank compare and the count alone, not the issue arithmetic.
  assign pop = head_valid & ((count != 3'd4) | banks_differ);

  // Count the events kept and added
  assign added = pop ? {1'b0, head_two, ~head_two} : 3'd0;
  assign count_next = remaining + added;

  // Shift out the issued events and append the head entry
  // Places at or above the new count are loaded but never read, so the
  // place data does not wait for the pop decision.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      place_next[index] = head_second;
      if (3'(index) == remaining) begin
        place_next[index] = head_first;
      end
      if (3'(index) < remaining) begin
        place_next[index] = place[2'(index) + shift];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 3'd0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      place[index] <= place_next[index];
    end
  end

  // Register the issued events
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 2'b00;
    end else begin
      issue_valid <= {issue_two, count != 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    issue_pixel[0] <= place[0][25:20];
    issue_time[0] <= place[0][19:0];
    issue_pixel[1] <= place[1][25:20];
    issue_time[1] <= place[1][19:0];
  end

endmodule
