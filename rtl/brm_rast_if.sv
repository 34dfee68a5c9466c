// Rasterizer input with shot framing, skid buffer and the stage-1 slot register.
module brm_rast_if (
  input  logic        clk,
  input  logic        rst_n,

  // RASTERIZER PORT
  input  logic        rast_valid,
  output logic        rast_ready,
  input  logic [63:0] rast_dose,
  input  logic [7:0]  rast_tag,
  input  logic        rast_last,

  // CONFIGURATION
  input  logic        cfg_enable,

  // STAGE 1
  input  logic        front_run,
  output logic        s1_valid,
  output logic [1:0]  s1_kind,
  output logic [8:0]  s1_beat,
  output logic        s1_parity,
  output logic [7:0]  s1_tag,
  output logic [63:0] s1_dose,
  output logic [5:0]  s1_flags,

  // LOOKUP HANDSHAKE
  input  logic        lookup_fill,
  output logic        lookup_restart
);

  localparam logic [1:0] KIND_BEAT = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_PADDING = 2'd2;
  localparam logic [1:0] KIND_TRAILER = 2'd3;
  localparam logic [8:0] LAST_BEAT = 9'd511;

  typedef struct packed {
    logic [63:0] dose;
    logic [7:0]  tag;
    logic [8:0]  beat;
    logic        closes;   // last beat of its shot
    logic        cut;      // the shot ends with a framing error
  } entry_t;

  // INPUT REGISTERS
  // The pins go straight into flops, because the port budget leaves no time for logic.
  logic        in_valid;
  logic        in_offered;   // rast_ready was high at the capture edge
  logic [63:0] in_dose;
  logic [7:0]  in_tag;
  logic        in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_offered <= 1'b0;
    end else begin
      in_valid <= rast_valid;
      in_offered <= rast_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_dose <= rast_dose;
    in_tag <= rast_tag;
    in_last <= rast_last;
  end

  // SHOT FRAMING
  logic       dropping;      // dropping beats through the next rast_last
  logic [8:0] count;         // number of the next kept beat
  logic       in_beat;
  logic       keep;
  logic       at_last_beat;
  logic       dropping_next;
  logic [8:0] count_next;
  entry_t     in_entry;

  assign in_beat = in_valid && in_offered;
  assign keep = in_beat && !dropping;
  assign at_last_beat = count == LAST_BEAT;

  assign in_entry.dose = in_dose;
  assign in_entry.tag = in_tag;
  assign in_entry.beat = count;
  assign in_entry.closes = in_last || at_last_beat;
  assign in_entry.cut = in_last != at_last_beat;

  always_comb begin
    dropping_next = dropping;
    count_next = count;
    if (in_beat && dropping) begin
      dropping_next = !in_last;
      count_next = '0;
    end else if (keep && in_entry.closes) begin
      dropping_next = in_entry.cut;
      count_next = '0;
    end else if (keep) begin
      count_next = count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b1;
      count <= '0;
    end else begin
      dropping <= dropping_next;
      count <= count_next;
    end
  end

  // SKID BUFFER
  logic [1:0] skid_count;
  entry_t     skid [2];
  logic       head_valid;
  entry_t     head;

  assign head_valid = skid_count != 2'd0 || keep;
  assign head = (skid_count != 2'd0) ? skid[0] : in_entry;

  // SLOT SELECTION
  logic       header_sent;
  logic       closing;        // padding and trailer of the shot still to send
  logic       padding_due;
  logic       closing_cut;
  logic [8:0] closing_beat;
  logic [7:0] shot_tag;
  logic       parity;
  logic [3:0] credit;         // records in the lookup FIFO not yet claimed by a beat
  logic       record_ready;
  logic       send_header;
  logic       send_padding;
  logic       send_trailer;
  logic       send_beat;
  logic       send;

  assign record_ready = credit != 4'd0 || lookup_fill;

  always_comb begin
    send_header = 1'b0;
    send_padding = 1'b0;
    send_trailer = 1'b0;
    send_beat = 1'b0;
    if (front_run) begin
      if (closing) begin
        send_padding = padding_due;
        send_trailer = !padding_due;
      end else if (head_valid && head.beat == '0 && !header_sent) begin
        send_header = 1'b1;
      end else if (head_valid && record_ready) begin
        send_beat = 1'b1;
      end
    end
  end

  assign send = send_header || send_padding || send_trailer || send_beat;

  // SKID UPDATE
  // The in-register beat goes straight to stage 1 when the skid is empty and the head is taken.
  logic [1:0] skid_count_next;

  assign skid_count_next = skid_count + 2'(keep) - 2'(send_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (send_beat) begin
      skid[0] <= (skid_count == 2'd2) ? skid[1] : in_entry;
      if (keep && skid_count == 2'd2) begin
        skid[1] <= in_entry;
      end
    end else if (keep) begin
      if (skid_count == 2'd0) begin
        skid[0] <= in_entry;
      end else begin
        skid[1] <= in_entry;
      end
    end
  end

  // LOOKUP RESTART
  // The lookup is flushed after every cut shot and after every pause with the input disabled, so that a map
  // written meanwhile is read again from beat 0. The restart waits until the old shot's last record has left
  // the FIFO, and rast_ready stays low from the cut or pause until the record of beat 0 has arrived. Beat 0
  // then waits only for its header slot, and the beats dropped after a cut shot cover the read ahead.
  logic restart_due;         // a restart is owed before the next kept beat
  logic restart_wait;        // restart sent, record of beat 0 not yet in the FIFO
  logic cut_seen;
  logic pause_seen;
  logic restart_fire;
  logic restart_hold;

  assign cut_seen = keep && in_entry.closes && in_entry.cut;
  assign pause_seen = !cfg_enable && !rast_ready && count_next == '0;
  assign restart_fire = restart_due && cfg_enable && !head_valid && (!closing || send);
  assign restart_hold = cut_seen || pause_seen || restart_due || lookup_restart || (restart_wait && !lookup_fill);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_due <= 1'b1;
      restart_wait <= 1'b0;
      lookup_restart <= 1'b0;
    end else begin
      if (cut_seen || pause_seen) begin
        restart_due <= 1'b1;
      end else if (restart_fire) begin
        restart_due <= 1'b0;
      end
      if (lookup_restart) begin
        restart_wait <= 1'b1;
      end else if (lookup_fill) begin
        restart_wait <= 1'b0;
      end
      lookup_restart <= restart_fire;
    end
  end

  // READY
  // A beat taken now waits in the input register and one more may be taken at the next edge, so both must
  // fit into the skid if stage 1 stops.
  logic shot_open;
  logic shot_ends;
  logic ready_next;

  assign shot_open = !dropping_next && count_next != '0;
  assign shot_ends = rast_ready && count_next == LAST_BEAT;
  assign ready_next = (skid_count_next + 2'(rast_ready) <= 2'd1) && (cfg_enable || (shot_open && !shot_ends))
                      && !restart_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rast_ready <= 1'b0;
    end else begin
      rast_ready <= ready_next;
    end
  end

  // SHOT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_sent <= 1'b0;
      closing <= 1'b0;
      padding_due <= 1'b0;
      parity <= 1'b0;
      credit <= '0;
    end else begin
      if (send_header) begin
        header_sent <= 1'b1;
      end
      if (send_beat && head.closes) begin
        header_sent <= 1'b0;
        closing <= 1'b1;
        padding_due <= head.cut && !head.beat[0];
      end
      if (send_padding) begin
        padding_due <= 1'b0;
      end
      if (send_trailer) begin
        closing <= 1'b0;
        parity <= !parity;
      end
      if (lookup_restart) begin
        credit <= '0;
      end else begin
        credit <= credit + 4'(lookup_fill) - 4'(send_beat);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_header) begin
      shot_tag <= head.tag;
    end
    if (send_beat && head.closes) begin
      closing_cut <= head.cut;
      closing_beat <= head.beat;
    end
  end

  // STAGE-1 SLOT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (front_run) begin
      s1_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      s1_parity <= parity;
      s1_dose <= send_beat ? head.dose : '0;
      if (send_header) begin
        s1_kind <= KIND_HEADER;
        s1_beat <= '0;
        s1_tag <= head.tag;
        s1_flags <= '0;
      end else if (send_beat) begin
        s1_kind <= KIND_BEAT;
        s1_beat <= head.beat;
        s1_tag <= shot_tag;
        s1_flags <= '0;
      end else begin
        s1_kind <= send_padding ? KIND_PADDING : KIND_TRAILER;
        s1_beat <= closing_beat;
        s1_tag <= shot_tag;
        s1_flags <= {1'b0, send_trailer && closing_cut, 4'b0000};
      end
    end
  end

endmodule
