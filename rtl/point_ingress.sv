// Point stream slave and header FIFO.
// Beats land in a two-entry skid buffer loaded straight from the port. From
// there a header opens a group in the 16-entry header FIFO and closes the one
// before it, and a point of an open group is written to the point buffer.
// Entries are taken in order by the search and finished in order by the array.
module point_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        pt_tvalid,
  output logic        pt_tready,
  input  logic [63:0] pt_tdata,
  input  logic        pt_tuser,
  input  logic        pt_tlast,

  output logic        buf_wr_en,
  output logic [7:0]  buf_wr_addr,
  output logic [63:0] buf_wr_data,
  output logic [8:0]  buf_wr_ptr,
  input  logic [8:0]  buf_rd_ptr,

  output logic        hdr_valid,
  output logic [31:0] hdr_stamp,
  output logic        hdr_skip,
  input  logic        hdr_take,

  output logic        grp_valid,
  output logic        grp_skipped,
  output logic        grp_closed,
  output logic        grp_empty,
  output logic [7:0]  grp_last_addr,
  input  logic        grp_done,

  output logic        cnt_points_dropped
);

  // skid buffer
  logic [1:0] skid_valid;
  logic       skid_write;
  logic       skid_read;
  logic       accept;
  logic       consume;

  assign accept = pt_tvalid && pt_tready;

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic [63:0] data;
    logic        user;
    logic        last;

    // Port registers load through an enable, not a clock gate, so that
    // their clock arrives with the mean of the tree.
    always_ff @(posedge clk) begin
      if (accept && (skid_write == 1'(e))) begin
        data <= pt_tdata;
        user <= pt_tuser;
        last <= pt_tlast;
      end
    end
  end

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_user;
  logic        head_last;

  assign head_valid = skid_valid[skid_read];
  assign head_data = skid_read ? g_skid[1].data : g_skid[0].data;
  assign head_user = skid_read ? g_skid[1].user : g_skid[0].user;
  assign head_last = skid_read ? g_skid[1].last : g_skid[0].last;

  // header FIFO pointers: written, taken by the search, finished by the array
  logic [4:0] header_ptr;
  logic [4:0] search_ptr;
  logic [4:0] array_ptr;
  logic [3:0] open_entry;
  logic       group_open;
  logic       group_has_points;
  logic [8:0] write_ptr;

  logic buffer_full;
  logic fifo_full;

  assign buffer_full = (write_ptr[8] != buf_rd_ptr[8]) && (write_ptr[7:0] == buf_rd_ptr[7:0]);
  assign fifo_full = (header_ptr[4] != array_ptr[4]) && (header_ptr[3:0] == array_ptr[3:0]);
  assign open_entry = header_ptr[3:0] - 4'd1;

  // beat at the head of the skid buffer
  logic take_header;
  logic write_point;
  logic drop_point;
  logic close_by_point;

  assign take_header = head_valid && head_user && !fifo_full;
  assign write_point = head_valid && !head_user && group_open && !buffer_full;
  assign drop_point = head_valid && !head_user && !group_open;
  assign close_by_point = write_point && head_last;
  assign consume = take_header || write_point || drop_point;

  // a group closes at a header or at its point with pt_tlast
  logic       close_any;
  logic [7:0] close_addr;

  assign close_any = (take_header && group_open) || close_by_point;
  assign close_addr = write_point ? write_ptr[7:0] : (write_ptr[7:0] - 8'd1);

  assign buf_wr_en = write_point;
  assign buf_wr_addr = write_ptr[7:0];
  assign buf_wr_data = head_data;
  assign buf_wr_ptr = write_ptr;

  // Ready is registered from the state after this cycle: a free skid entry,
  // and neither the buffer nor the FIFO full.
  logic [1:0] skid_count_next;
  logic [8:0] write_ptr_next;
  logic [4:0] header_ptr_next;
  logic       ready_next;

  assign skid_count_next = 2'(skid_valid[0]) + 2'(skid_valid[1]) + 2'(accept) - 2'(consume);
  assign write_ptr_next = write_ptr + 9'(write_point);
  assign header_ptr_next = header_ptr + 5'(take_header);
  assign ready_next = (skid_count_next < 2'd2)
                   && !((write_ptr_next[8] != buf_rd_ptr[8]) && (write_ptr_next[7:0] == buf_rd_ptr[7:0]))
                   && !((header_ptr_next[4] != array_ptr[4]) && (header_ptr_next[3:0] == array_ptr[3:0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 2'b00;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      pt_tready <= 1'b0;
      write_ptr <= 9'd0;
      header_ptr <= 5'd0;
      search_ptr <= 5'd0;
      array_ptr <= 5'd0;
      group_open <= 1'b0;
      group_has_points <= 1'b0;
      cnt_points_dropped <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (accept && (skid_write == 1'(e))) begin
          skid_valid[e] <= 1'b1;
        end else if (consume && (skid_read == 1'(e))) begin
          skid_valid[e] <= 1'b0;
        end
      end
      if (accept) begin
        skid_write <= !skid_write;
      end
      if (consume) begin
        skid_read <= !skid_read;
      end
      pt_tready <= ready_next;
      write_ptr <= write_ptr_next;
      header_ptr <= header_ptr_next;
      if (hdr_take) begin
        search_ptr <= search_ptr + 5'd1;
      end
      if (grp_done) begin
        array_ptr <= array_ptr + 5'd1;
      end
      if (take_header) begin
        group_open <= !head_last;
        group_has_points <= 1'b0;
      end else if (write_point) begin
        group_open <= !head_last;
        group_has_points <= 1'b1;
      end
      cnt_points_dropped <= drop_point;

      skid_overflow: assert (!(accept && skid_valid[0] && skid_valid[1]))
        else $error("point stream beat into a full skid buffer");
      buffer_overflow: assert ((write_ptr - buf_rd_ptr) <= 9'd256)
        else $error("point buffer holds more than 256 points");
      fifo_overflow: assert ((header_ptr - array_ptr) <= 5'd16)
        else $error("header FIFO holds more than 16 entries");
      search_overrun: assert (!(hdr_take && !hdr_valid))
        else $error("search took an entry that is not there");
      array_overrun: assert (!(grp_done && !grp_valid))
        else $error("array finished an entry the search has not taken");
    end
  end

  // header FIFO entries
  logic [31:0] entry_stamp [16];
  logic [15:0] entry_closed;
  logic [15:0] entry_empty;
  logic [15:0] entry_skipped;
  logic        skip_seen;
  logic [7:0]  entry_last_addr [16];

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic        opened;
    logic        closed_by_header;
    logic        closed_by_point;
    logic        taken;
    logic        stamp_clk;
    logic [31:0] stamp;

    assign opened = take_header && (header_ptr[3:0] == 4'(i));
    assign closed_by_header = take_header && group_open && (open_entry == 4'(i));
    assign closed_by_point = close_by_point && (open_entry == 4'(i));
    assign taken = hdr_take && (search_ptr[3:0] == 4'(i));

    clock_gate u_stamp_gate (
      .clk         (clk),
      .enable      (opened),
      .test_enable (test_enable),
      .gclk        (stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
      stamp <= head_data[31:0];
    end

    assign entry_stamp[i] = stamp;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_closed[i] <= 1'b0;
        entry_empty[i] <= 1'b0;
        entry_skipped[i] <= 1'b0;
      end else if (opened) begin
        entry_closed[i] <= head_last;
        entry_empty[i] <= head_last;
        entry_skipped[i] <= 1'b0;
      end else begin
        if (closed_by_header) begin
          entry_closed[i] <= 1'b1;
          entry_empty[i] <= !group_has_points;
        end
        if (closed_by_point) begin
          entry_closed[i] <= 1'b1;
        end
        if (taken) begin
          entry_skipped[i] <= skip_seen;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (closed_by_header || closed_by_point) begin
        entry_last_addr[i] <= close_addr;
      end
    end
  end

  // search side
  assign hdr_valid = search_ptr != header_ptr;
  assign hdr_stamp = entry_stamp[search_ptr[3:0]];
  assign hdr_skip = entry_closed[search_ptr[3:0]] && entry_empty[search_ptr[3:0]];

  // The search decides on hdr_skip one cycle before it raises hdr_take, and
  // the next header can close the entry empty in between. The entry records
  // the value the search saw, so that a matrix that comes for it is
  // discarded by the array rather than taken for the next group.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_seen <= 1'b0;
    end else begin
      skip_seen <= hdr_skip;
    end
  end

  // The array reads its entry from a copy that follows every open, close
  // and take of that entry, so no FIFO select sits in the array's read
  // decision. On grp_done the copy loads the entry after it instead.
  logic [3:0] after_index;
  logic [1:0] base_closed;
  logic [1:0] base_empty;
  logic [1:0] base_skipped;
  logic [7:0] base_last_addr [2];
  logic [1:0] next_closed;
  logic [1:0] next_empty;
  logic [1:0] next_skipped;
  logic [7:0] next_last_addr [2];
  logic       copy_closed;
  logic       copy_empty;
  logic       copy_skipped;
  logic [7:0] copy_last_addr;

  assign after_index = array_ptr[3:0] + 4'd1;

  assign base_closed = {entry_closed[after_index], copy_closed};
  assign base_empty = {entry_empty[after_index], copy_empty};
  assign base_skipped = {entry_skipped[after_index], copy_skipped};
  assign base_last_addr[0] = copy_last_addr;
  assign base_last_addr[1] = entry_last_addr[after_index];

  for (genvar c = 0; c < 2; c++) begin : g_copy
    logic [3:0] index;
    logic       opening;
    logic       closing;
    logic       taking;

    assign index = (c == 0) ? array_ptr[3:0] : after_index;
    assign opening = take_header && (header_ptr[3:0] == index);
    assign closing = close_any && (open_entry == index);
    assign taking = hdr_take && (search_ptr[3:0] == index);
    assign next_closed[c] = opening ? head_last : (base_closed[c] || closing);
    assign next_empty[c] = opening ? head_last : (closing ? (!write_point && !group_has_points) : base_empty[c]);
    assign next_skipped[c] = !opening && (taking ? skip_seen : base_skipped[c]);
    assign next_last_addr[c] = closing ? close_addr : base_last_addr[c];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_closed <= 1'b0;
      copy_empty <= 1'b0;
      copy_skipped <= 1'b0;
    end else begin
      copy_closed <= grp_done ? next_closed[1] : next_closed[0];
      copy_empty <= grp_done ? next_empty[1] : next_empty[0];
      copy_skipped <= grp_done ? next_skipped[1] : next_skipped[0];
    end
  end

  always_ff @(posedge clk) begin
    copy_last_addr <= grp_done ? next_last_addr[1] : next_last_addr[0];
  end

  assign grp_valid = array_ptr != search_ptr;
  assign grp_skipped = copy_skipped;
  assign grp_closed = copy_closed;
  assign grp_empty = copy_empty;
  assign grp_last_addr = copy_last_addr;

endmodule
