// Read-return reorder buffer of 512 16-byte slots in two banks, with bank queues and a two-row skid.
module sdm_reorder (
  input  logic         clk,
  input  logic         rst_n,

  // SLOT ALLOCATION
  input  logic         alloc_take,
  input  logic [8:0]   alloc_beats,
  input  logic         alloc_pull,         // the slots take NoC read data
  output logic [8:0]   alloc_slot,
  output logic [9:0]   alloc_free,
  output logic         pull_room_next,     // another NoC pull can be allocated

  // BEATS FROM THE PIN REGISTERS
  input  logic         host_valid,
  input  logic [127:0] host_data,
  input  logic [8:0]   host_tag,
  input  logic         host_last,
  input  logic         host_waiting,       // host_rdat_valid was high last cycle
  input  logic         noc_valid,
  input  logic [127:0] noc_data,
  input  logic         noc_waiting,
  output logic         host_ready_next,
  output logic         noc_ready_next,

  // SKID TOWARDS THE SHIFTER
  input  logic         pop,
  output logic [127:0] skid_head,
  output logic [2:0]   skid_ahead,         // beats in the skid and entering it at the next edge
  output logic [8:0]   read_slot           // next slot to read
);

  localparam int PULL_DEPTH = 8;
  localparam int PULL_INDEX = $clog2(PULL_DEPTH);

  // PHASE
  logic write_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_phase <= 1'b1;
    end else begin
      write_phase <= ~write_phase;
    end
  end

  // ALLOCATION
  // A host read keeps its tag, its first slot, until its last beat, while its first slots may
  // already be read and free again. No slot is offered while the next one is the tag of the read
  // that is returning, so a tag is never reused while its read is open.
  logic [1:0] freed;
  logic [9:0] free_slots;
  logic [8:0] alloc_slot_next;
  logic [9:0] free_slots_next;
  logic       returning;
  logic       returning_next;
  logic [8:0] return_tag;
  logic [8:0] return_tag_next;

  assign alloc_slot_next = alloc_slot + (alloc_take ? alloc_beats : 9'd0);
  assign free_slots_next = free_slots - (alloc_take ? {1'b0, alloc_beats} : 10'd0) + {8'd0, freed};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_slot <= 9'd0;
      free_slots <= 10'd512;
      alloc_free <= 10'd512;
    end else begin
      alloc_slot <= alloc_slot_next;
      free_slots <= free_slots_next;
      alloc_free <= (returning_next & (alloc_slot_next == return_tag_next)) ? 10'd0 : free_slots_next;
    end
  end

  // NoC PULL SLOTS
  logic [17:0]           pulls [PULL_DEPTH];
  logic [PULL_INDEX-1:0] pull_write;
  logic [PULL_INDEX-1:0] pull_read;
  logic [PULL_INDEX:0]   pull_count;
  logic [PULL_INDEX:0]   pull_count_next;
  logic                  pull_push;
  logic                  pull_pop;
  logic                  noc_active;
  logic [8:0]            noc_slot;
  logic [8:0]            noc_left;
  logic                  noc_next;

  assign pull_push = alloc_take & alloc_pull;
  assign noc_next  = ~noc_active | (noc_valid & (noc_left == 9'd1));
  assign pull_pop  = noc_next & (pull_count != '0);

  assign pull_count_next = pull_count + (PULL_INDEX+1)'(pull_push) - (PULL_INDEX+1)'(pull_pop);
  assign pull_room_next  = (pull_count_next < (PULL_INDEX+1)'(PULL_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_write <= '0;
      pull_read  <= '0;
      pull_count <= '0;
      noc_active <= 1'b0;
    end else begin
      pull_write <= pull_write + PULL_INDEX'(pull_push);
      pull_read  <= pull_read + PULL_INDEX'(pull_pop);
      pull_count <= pull_count_next;
      if (noc_next) begin
        noc_active <= pull_pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pull_push) begin
      pulls[pull_write] <= {alloc_slot, alloc_beats};
    end
    if (pull_pop) begin
      {noc_slot, noc_left} <= pulls[pull_read];
    end else if (noc_valid) begin
      noc_slot <= noc_slot + 9'd1;
      noc_left <= noc_left - 9'd1;
    end
  end

  // HOST READ SLOTS
  // The first beat of a return goes to its tag, and each later beat to the slot after the one
  // before, so no adder stands between the tag register and the bank address.
  logic       host_first;
  logic [8:0] host_next_slot;
  logic [8:0] host_slot;

  assign host_slot = host_first ? host_tag : host_next_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_first <= 1'b1;
    end else if (host_valid) begin
      host_first <= host_last;
    end
  end

  always_ff @(posedge clk) begin
    if (host_valid) begin
      host_next_slot <= host_slot + 9'd1;
    end
  end

  assign returning_next  = host_valid ? ~host_last : returning;
  assign return_tag_next = (host_valid & host_first) ? host_tag : return_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returning <= 1'b0;
    end else begin
      returning <= returning_next;
    end
  end

  always_ff @(posedge clk) begin
    return_tag <= return_tag_next;
  end

  // INCOMING BEAT
  logic         in_valid;
  logic [8:0]   in_slot;
  logic [127:0] in_data;

  assign in_valid = host_valid | noc_valid;
  assign in_slot  = host_valid ? host_slot : noc_slot;
  assign in_data  = host_valid ? host_data : noc_data;

  // BANK QUEUES
  logic [135:0] queue [2][2];          // {row, data}, entry 0 is the head
  logic [1:0]   queue_count [2];
  logic [1:0]   queue_count_next [2];
  logic         queue_push [2];
  logic         queue_pop [2];
  logic         queue_push_entry [2];
  logic         bank_write [2];
  logic [7:0]   bank_write_row [2];
  logic [127:0] bank_write_data [2];

  // The write row and data come from the incoming beat whenever the queue is empty, so their
  // selects hang on registers and not on the bank of the incoming slot.
  logic         queue_empty [2];
  logic         queue_load [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic arriving;
      logic bypass;
      logic [1:0] remaining;
      arriving        = in_valid & (in_slot[0] == bank[0]);
      queue_empty[bank] = queue_count[bank] == 2'd0;
      bypass          = write_phase & queue_empty[bank] & arriving;
      queue_pop[bank] = write_phase & ~queue_empty[bank];
      remaining       = queue_count[bank] - {1'b0, queue_pop[bank]};

      queue_push[bank]       = arriving & ~bypass;
      queue_push_entry[bank] = remaining[0];
      queue_load[bank]       = in_valid & (remaining != 2'd2);
      bank_write[bank]       = queue_pop[bank] | bypass;
      bank_write_row[bank]   = queue_empty[bank] ? in_slot[8:1] : queue[bank][0][135:128];
      bank_write_data[bank]  = queue_empty[bank] ? in_data : queue[bank][0][127:0];
      queue_count_next[bank] = remaining + {1'b0, queue_push[bank]};
    end
  end

  // Every incoming beat is written into the free entry of both queues, and only the count of
  // its own bank moves, which keeps the slot bank off the enables of the queue registers.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (queue_pop[bank]) begin
        queue[bank][0] <= queue[bank][1];
      end
      if (queue_load[bank]) begin
        queue[bank][queue_push_entry[bank]] <= {in_slot[8:1], in_data};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count[0] <= 2'd0;
      queue_count[1] <= 2'd0;
    end else begin
      queue_count[0] <= queue_count_next[0];
      queue_count[1] <= queue_count_next[1];
    end
  end

  // Each queue must hold a beat already in the pin register and one more taken on this ready.
  logic room;
  logic host_turn;

  assign room = (queue_count_next[0] <= 2'd1) & (queue_count_next[1] <= 2'd1);

  // Only one input is ready in a cycle, so the queues take at most one beat a cycle. When both
  // wait, the beat whose slot the datapath reads first goes first, since alternating would halve
  // the rate of the data that the datapath waits for.
  logic       host_granted;
  logic [8:0] noc_next_slot;
  logic [8:0] host_ahead;
  logic [8:0] noc_ahead;

  assign noc_next_slot = noc_active ? noc_slot : pulls[pull_read][17:9];
  assign host_ahead    = host_slot - read_slot;
  assign noc_ahead     = noc_next_slot - read_slot;

  // A port that has waited 15 cycles behind the other gets the next cycle with room, so no ready
  // stays low for long. Cycles without room count too, since bank conflicts can take every other one.
  logic [3:0] passed_over;

  // The ready reaches the pins a cycle late, so a port whose read or pull ends with the beat in its
  // pin register would leave the next turn unused. It gives way when the other port holds a beat
  // that the datapath needs soon.
  localparam logic [8:0] SOON = 9'd16;

  logic host_ending;
  logic noc_ending;

  // A pull ends with the beat in the pin register, or with the one that the NoC ready on the pins
  // takes in this cycle.
  logic noc_granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_granted <= 1'b0;
    end else begin
      noc_granted <= noc_ready_next;
    end
  end

  assign host_ending = host_valid & host_last;
  assign noc_ending  = noc_valid & ((noc_left == 9'd1) | ((noc_left == 9'd2) & noc_granted));

  always_comb begin
    host_turn = host_granted;
    if (host_waiting & noc_waiting) begin
      if (passed_over == 4'd15) begin
        host_turn = ~host_granted;
      end else if (host_ending & ~noc_ending & (noc_ahead < SOON)) begin
        host_turn = 1'b0;
      end else if (noc_ending & ~host_ending & (host_ahead < SOON)) begin
        host_turn = 1'b1;
      end else begin
        host_turn = (host_ahead < noc_ahead);
      end
    end else if (host_waiting) begin
      host_turn = 1'b1;
    end else if (noc_waiting) begin
      host_turn = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_granted <= 1'b1;
      passed_over  <= 4'd0;
    end else if (room) begin
      host_granted <= host_turn;
      passed_over  <= (host_waiting & noc_waiting & (host_turn == host_granted)) ? passed_over + 4'd1 : 4'd0;
    end else if (host_waiting & noc_waiting & (passed_over != 4'd15)) begin
      passed_over  <= passed_over + 4'd1;
    end
  end

  assign host_ready_next = room & host_turn;
  assign noc_ready_next  = room & ~host_turn;

  // WRITTEN SLOTS
  logic [255:0] written [2];
  logic [8:1]   read_slot_second;
  logic         read_bank;
  logic [7:0]   read_row [2];
  logic         ready_first;
  logic         ready_second;
  logic [1:0]   read_count;

  assign read_slot_second = read_slot[8:1] + {7'd0, read_slot[0]};
  assign read_bank        = read_slot[0];

  assign read_row[0] = read_bank ? read_slot_second : read_slot[8:1];
  assign read_row[1] = read_bank ? read_slot[8:1] : read_slot_second;

  // The next read phase sees the slots written in this write phase through the compare.
  logic present [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      present[bank] = written[bank][read_row[bank]]
                    | (bank_write[bank] & (bank_write_row[bank] == read_row[bank]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_first  <= 1'b0;
      ready_second <= 1'b0;
    end else begin
      ready_first  <= write_phase & (read_bank ? present[1] : present[0]);
      ready_second <= write_phase & (read_bank ? present[0] : present[1]);
    end
  end

  // READ PHASE
  logic [2:0] skid_count;
  logic [1:0] skid_arriving;
  logic [2:0] skid_space;

  // The pop of this cycle is left out so the read decision does not wait on the pipeline stall.
  assign skid_space = 3'd4 - skid_count;

  always_comb begin
    read_count = 2'd0;
    if (~write_phase & ready_first) begin
      if (ready_second & (skid_space >= 3'd2)) begin
        read_count = 2'd2;
      end else if (skid_space >= 3'd1) begin
        read_count = 2'd1;
      end
    end
  end

  assign freed = read_count;

  logic bank_read [2];

  assign bank_read[0] = read_bank ? (read_count == 2'd2) : (read_count != 2'd0);
  assign bank_read[1] = read_bank ? (read_count != 2'd0) : (read_count == 2'd2);

  // Each bank has one address per cycle, so one decoder marks writes and clears reads.
  logic [7:0]   bank_address [2];
  logic         bank_access [2];
  logic [255:0] bank_row [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_address[bank] = write_phase ? bank_write_row[bank] : read_row[bank];
      bank_access[bank]  = bank_write[bank] | bank_read[bank];
      bank_row[bank]     = bank_access[bank] ? (256'd1 << bank_address[bank]) : 256'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 9'd0;
      for (int bank = 0; bank < 2; bank++) begin
        written[bank] <= '0;
      end
    end else begin
      read_slot <= read_slot + {7'd0, read_count};
      for (int bank = 0; bank < 2; bank++) begin
        written[bank] <= write_phase ? (written[bank] | bank_row[bank]) : (written[bank] & ~bank_row[bank]);
      end
    end
  end

  // SRAM BANKS
  logic [127:0] bank_data [2];

  fakeram_256x128 u_bank_0 (
    .rd_out  (bank_data[0]),
    .addr_in (bank_address[0]),
    .we_in   (write_phase),
    .wd_in   (bank_write_data[0]),
    .clk     (clk),
    .ce_in   (bank_access[0])
  );

  fakeram_256x128 u_bank_1 (
    .rd_out  (bank_data[1]),
    .addr_in (bank_address[1]),
    .we_in   (write_phase),
    .wd_in   (bank_write_data[1]),
    .clk     (clk),
    .ce_in   (bank_access[1])
  );

  // SKID
  // A ring of four beats. Writes follow the registered arrivals and the pop only moves the read
  // pointer, so the late stall of the pipeline never reaches the 512 skid bits.
  logic [127:0] skid [4];
  logic [1:0]   skid_write;
  logic [1:0]   skid_read;
  logic         arriving_bank;
  logic [127:0] arriving_first;
  logic [127:0] arriving_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_arriving <= 2'd0;
      skid_count    <= 3'd0;
      skid_write    <= 2'd0;
      skid_read     <= 2'd0;
    end else begin
      skid_arriving <= read_count;
      skid_count    <= skid_count - {2'd0, pop} + {1'b0, skid_arriving};
      skid_write    <= skid_write + skid_arriving;
      skid_read     <= skid_read + {1'b0, pop};
    end
  end

  // The count for the block tracker is kept a cycle ahead, with the late pop as the last select.
  logic [2:0] skid_ahead_kept;

  assign skid_ahead_kept = skid_count + {1'b0, skid_arriving} + {1'b0, read_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_ahead <= 3'd0;
    end else begin
      skid_ahead <= pop ? skid_ahead_kept - 3'd1 : skid_ahead_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (read_count != 2'd0) begin
      arriving_bank <= read_bank;
    end
  end

  assign arriving_first  = arriving_bank ? bank_data[1] : bank_data[0];
  assign arriving_second = arriving_bank ? bank_data[0] : bank_data[1];

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if ((skid_arriving != 2'd0) & (skid_write == 2'(entry))) begin
        skid[entry] <= arriving_first;
      end else if ((skid_arriving == 2'd2) & (skid_write + 2'd1 == 2'(entry))) begin
        skid[entry] <= arriving_second;
      end
    end
  end

  assign skid_head = skid[skid_read];

endmodule
