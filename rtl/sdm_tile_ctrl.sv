// Tile control: command queue in the context table, walk start, completions and credits.
module sdm_tile_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  output logic         reset,
  output logic         port_reset,

  // COMMAND PORT
  input  logic         tcmd_valid,
  input  logic [191:0] tcmd_data,
  output logic         tcmd_credit,

  // COMPLETION PORT
  output logic         tcpl_valid,
  output logic [47:0]  tcpl_data,
  input  logic         tcpl_credit,

  // CONTEXT TABLE PORT
  output logic         table_valid,
  input  logic         table_ready,
  output logic         table_write,
  output logic [5:0]   table_ctx,
  output logic [191:0] table_wdata,
  input  logic         table_rvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [191:0] table_rdata,        // the datapath's fields are not needed here
  /* verilator lint_on UNUSEDSIGNAL */

  // COMMAND DONE
  input  logic         done_valid,
  output logic         done_ready,
  input  logic [5:0]   done_ctx,
  input  logic [3:0]   done_status,
  input  logic [15:0]  done_block,
  input  logic         done_final,

  // NEXT COMMAND TO WALK
  output logic         next_valid,
  output logic [5:0]   next_context,
  output logic         next_direction,
  output logic         next_data_size,
  output logic         next_pass,
  output logic         next_keys_allowed,
  output logic [15:0]  next_block_count,
  output logic [63:0]  next_sgl_address,
  output logic [12:0]  next_sgl_descriptors,
  output logic         next_sgl_last,
  output logic [28:0]  next_host_length,
  output logic         next_loading,       // next_* hold a command, next_valid rises at the next edge
  input  logic         promote,

  // COMMAND STARTED FROM THE PIN REGISTER
  output logic         pin_start,
  output logic [63:0]  pin_sgl_address,
  output logic [12:0]  pin_sgl_descriptors,
  output logic         pin_sgl_last
);

  // PIN REGISTERS
  logic         rst_n_pin;
  logic         command_valid;
  logic [191:0] command_data;
  logic         credit_return;

  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
  end

  assign reset = !rst_n_pin;

  // Output valids and credit pulses drop from the first cycle rst_n is low,
  // one cycle ahead of the registered reset, so a neighbour that leaves reset
  // after the minimum two cycles sees no stale transfer.
  assign port_reset = reset || !rst_n;

  // The pin registers take no reset: what they catch in the last reset cycle
  // is dropped by the logic behind them, and a pulse in the first cycle after
  // reset is kept.
  always_ff @(posedge clk) begin
    command_valid <= tcmd_valid;
    command_data <= tcmd_data;
    credit_return <= tcpl_credit;
  end

  // ARRIVAL QUEUE
  logic [1:0]   arrival_valid;
  logic [191:0] arrival_data [2];
  logic         table_transfer;
  logic         write_done;
  logic [1:0]   arrival_valid_next;
  logic [5:0]   arrival_head_context_next;

  assign table_transfer = table_valid && table_ready;
  assign write_done = table_transfer && table_write;
  assign table_wdata = arrival_data[0];

  always_comb begin
    arrival_valid_next = arrival_valid;
    if (write_done) begin
      arrival_valid_next = {1'b0, arrival_valid[1]};
    end
    if (command_valid) begin
      if (!arrival_valid_next[0]) begin
        arrival_valid_next[0] = 1'b1;
      end else begin
        arrival_valid_next[1] = 1'b1;
      end
    end
  end

  always_comb begin
    if (write_done) begin
      arrival_head_context_next = arrival_valid[1] ? arrival_data[1][5:0] : command_data[5:0];
    end else begin
      arrival_head_context_next = arrival_valid[0] ? arrival_data[0][5:0] : command_data[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 2'b00;
    end else begin
      arrival_valid <= arrival_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_done) begin
      arrival_data[0] <= arrival_valid[1] ? arrival_data[1] : command_data;
    end else if (!arrival_valid[0]) begin
      arrival_data[0] <= command_data;
    end
    if (command_valid && (write_done ? arrival_valid[1] : arrival_valid[0])) begin
      arrival_data[1] <= command_data;
    end
  end

  // The queue holds two commands besides the pin register. It cannot overflow
  // while commands come at most every other cycle, as the shared logic sends
  // them, because the datapath reads the table at most once in three cycles.
  // The check waits until the registered reset has been high once, since every
  // register, the reset pin register included, starts unknown in simulation,
  // and it also waits on the rst_n pin. reset_seen feeds only the check, so
  // synthesis removes it with the assertion.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !port_reset) begin
      assert (!(command_valid && arrival_valid == 2'b11 && !write_done));
    end
  end

  // COMMAND QUEUE
  logic [5:0] queue_context [64];
  logic [6:0] write_pointer;
  logic [6:0] walk_pointer;

  always_ff @(posedge clk) begin
    if (write_done) begin
      queue_context[write_pointer[5:0]] <= table_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 7'd0;
    end else if (write_done) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  // TABLE ACCESS
  logic        done_held;
  logic        done_take;
  logic [5:0]  done_context;
  logic [3:0]  done_code;
  logic [15:0] done_index;
  logic        completion_load;
  logic        completion_waiting;
  logic        completion_pending;
  logic        completion_read_open;
  logic        walk_read_open;
  logic        table_for_completion;
  logic        read_for_completion;
  logic        table_free;
  logic        load_write;
  logic        load_completion_read;
  logic        load_walk_read;

  assign table_free = !table_valid || table_transfer;
  assign done_take = done_valid && done_ready;
  assign completion_load = table_rvalid && read_for_completion;
  assign load_write = table_free && arrival_valid_next[0];
  assign load_completion_read = table_free && !load_write && (done_held || done_take)
                             && !completion_waiting && !completion_pending && !completion_read_open;
  assign load_walk_read = table_free && !load_write && !load_completion_read
                       && walk_pointer != write_pointer && !next_valid && !next_loading && !walk_read_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_valid <= 1'b0;
    end else if (table_free) begin
      table_valid <= load_write || load_completion_read || load_walk_read;
    end
  end

  always_ff @(posedge clk) begin
    if (load_write) begin
      table_write <= 1'b1;
      table_ctx <= arrival_head_context_next;
      table_for_completion <= 1'b0;
    end else if (load_completion_read) begin
      table_write <= 1'b0;
      table_ctx <= done_held ? done_context : done_ctx;
      table_for_completion <= 1'b1;
    end else if (load_walk_read) begin
      table_write <= 1'b0;
      table_ctx <= queue_context[walk_pointer[5:0]];
      table_for_completion <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_transfer) begin
      read_for_completion <= table_for_completion;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      completion_read_open <= 1'b0;
      walk_read_open <= 1'b0;
    end else begin
      if (load_completion_read) begin
        completion_read_open <= 1'b1;
      end else if (table_rvalid && read_for_completion) begin
        completion_read_open <= 1'b0;
      end
      if (load_walk_read) begin
        walk_read_open <= 1'b1;
      end else if (table_rvalid && !read_for_completion) begin
        walk_read_open <= 1'b0;
      end
    end
  end

  // WALK START FROM THE COMMAND'S OWN DATA
  // A command with no unstarted command ahead of it and the next-command
  // register free starts without a table read: from the pin register if the
  // arrival queue is empty, else when it is written. A command started at the
  // pin counts as walked only once it is written, so the walk pointer never
  // passes the write pointer.
  logic start_idle;
  logic start_at_pin;
  logic start_on_write;
  logic arrival_started;

  assign start_idle = walk_pointer == write_pointer && !next_valid && !next_loading && !walk_read_open;
  assign start_at_pin = command_valid && !arrival_valid[0] && start_idle;
  assign start_on_write = write_done && !arrival_started && start_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_started <= 1'b0;
    end else if (start_at_pin) begin
      arrival_started <= 1'b1;
    end else if (write_done) begin
      arrival_started <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_pointer <= 7'd0;
    end else if (load_walk_read || (write_done && (arrival_started || start_idle))) begin
      walk_pointer <= walk_pointer + 7'd1;
    end
  end

  assign pin_start = start_at_pin;
  assign pin_sgl_address = command_data[173:110];
  assign pin_sgl_descriptors = command_data[190:178];
  assign pin_sgl_last = command_data[191];

  // NEXT COMMAND
  logic [1:0] next_action;
  logic       walk_read_return;

  assign walk_read_return = table_rvalid && !read_for_completion;

  assign next_pass = next_action == 2'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_loading <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      next_loading <= walk_read_return || start_at_pin || start_on_write;
      if (next_loading) begin
        next_valid <= 1'b1;
      end else if (promote) begin
        next_valid <= 1'b0;
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [191:0] next_source;               // only the walk fields are taken
  /* verilator lint_on UNUSEDSIGNAL */

  // The table data comes late from the SRAM, so it passes one select, and that select comes from
  // flops. A walk read never returns in a cycle that starts a command from its own data.
  always_comb begin
    if (walk_read_return) begin
      next_source = table_rdata;
    end else if (start_at_pin) begin
      next_source = command_data;
    end else begin
      next_source = arrival_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (walk_read_return || start_at_pin || start_on_write) begin
      next_context <= next_source[5:0];
      next_direction <= next_source[6];
      next_action <= next_source[8:7];
      next_data_size <= next_source[9];
      next_keys_allowed <= next_source[13];
      next_block_count <= next_source[77:62];
      next_sgl_address <= next_source[173:110];
      next_sgl_descriptors <= next_source[190:178];
      next_sgl_last <= next_source[191];
    end
  end

  // Pass keeps the 8 PI bytes of every block on the host side.
  always_ff @(posedge clk) begin
    if (next_loading) begin
      next_host_length <= (next_data_size ? {1'b0, next_block_count, 12'd0} : {4'd0, next_block_count, 9'd0})
                        + (next_pass ? {10'd0, next_block_count, 3'd0} : 29'd0);
    end
  end

  // COMMAND DONE
  always_ff @(posedge clk) begin
    if (reset) begin
      done_held <= 1'b0;
      done_ready <= 1'b0;
    end else begin
      if (done_take) begin
        done_held <= 1'b1;
      end else if (completion_load) begin
        done_held <= 1'b0;
      end
      done_ready <= !(done_take || (done_held && !completion_load));
    end
  end

  always_ff @(posedge clk) begin
    if (done_take) begin
      done_context <= done_ctx;
      done_code <= done_status;
      done_index <= done_block;
    end
  end

  // COMPLETIONS
  // A done can arrive while the command's last beat still waits at the output port, so a loaded
  // completion first waits for its final pulse and then, as completion_pending, for a credit.
  // Pulses come in the order of the dones, and at most three are ahead of the completions sent:
  // one loaded, one held and one not yet taken.
  logic [1:0] completion_credits;
  logic [1:0] final_count;
  logic       completion_final;
  logic       completion_send;

  assign completion_final = (completion_load || completion_waiting) && final_count != 2'd0;
  assign completion_send = (completion_final || completion_pending) && completion_credits != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      completion_waiting <= 1'b0;
      final_count <= 2'd0;
    end else begin
      completion_waiting <= (completion_load || completion_waiting) && final_count == 2'd0;
      final_count <= final_count + {1'b0, done_final} - {1'b0, completion_send};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      completion_pending <= 1'b0;
      completion_credits <= 2'd2;
    end else begin
      completion_pending <= (completion_final || completion_pending) && !completion_send;
      completion_credits <= completion_credits - {1'b0, completion_send} + {1'b0, credit_return};
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      tcpl_valid <= 1'b0;
      tcmd_credit <= 1'b0;
    end else begin
      tcpl_valid <= completion_send;
      tcmd_credit <= completion_send;
    end
  end

  always_ff @(posedge clk) begin
    if (completion_load) begin
      tcpl_data <= {4'd0, done_index, done_code, 2'd0, done_context, table_rdata[61:46]};
    end
  end

endmodule
