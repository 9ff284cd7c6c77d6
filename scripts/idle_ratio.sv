// Activity window around the bench
`timescale 1ns / 1ps

module idle_ratio;

  okehampton_dmc_tb u_bench ();

  bit counting;
  event sample;
  real from_ns;
  real to_ns;

  // Count inside the window, and end the run at its close
  initial begin
    if (!$value$plusargs("activity_from_ns=%f", from_ns)) begin
      from_ns = 0.0;
    end
    if (!$value$plusargs("activity_to_ns=%f", to_ns)) begin
      to_ns = 0.0;
    end
    if (to_ns > from_ns) begin
      #(from_ns);
      $display("idle_ratio: activity window opens at %0.1f ns", from_ns);
      counting = 1'b1;
      #(to_ns - from_ns);
      counting = 1'b0;
      $display("idle_ratio: activity window closes at %0.1f ns", to_ns);

      // Let the counters write before the run ends
      #1;
      $finish;
    end
  end

  // Sample the nets between the clock edges
  always @(u_bench.ck_core) begin
    if (counting) begin
      #(u_bench.period_ns / 4.0);
      -> sample;
    end
  end

endmodule

`timescale 1ps / 1ps

// Toggle counts of every net of one netlist
// Each sample gives the nets 64 at a time, a quarter period after each edge of ck_core. Every register
// takes the rising edge and the bench drives its inputs at the falling edge or 0.1 ns after the rising
// one, so in a zero-delay run no net changes twice between two samples, and a clock net counts two
// changes a cycle. A process for each net made the simulator's build run out of memory, and one port
// for all of them made the run many times slower.
module idle_toggles #(
  parameter int WIDTH = 1
);

  localparam int WORDS = (WIDTH + 63) / 64;

  int unsigned toggles [WIDTH];
  int unsigned high_samples [WIDTH];
  int unsigned rise_sample [WIDTH];
  bit [63:0] previous [WORDS];
  int unsigned samples;
  longint unsigned open_ps;
  longint unsigned last_ps;

  // Compare a sample with the one before
  task automatic take(ref bit [63:0] current [WORDS]);
    bit [63:0] moved;
    int net;
    if (samples == 0) begin
      open_ps = $time;
      previous = current;
    end
    for (int word = 0; word < WORDS; word++) begin
      moved = current[word] ^ previous[word];
      if (moved != 64'd0) begin
        for (int position = 0; position < 64; position++) begin
          net = word * 64 + position;
          if (moved[position] && net < WIDTH) begin
            toggles[net] = toggles[net] + 1;
            if (current[word][position]) begin
              rise_sample[net] = samples;
            end else begin
              high_samples[net] = high_samples[net] + (samples - rise_sample[net]);
            end
          end
        end
      end
    end
    previous = current;
    samples = samples + 1;
    last_ps = $time;
  endtask

  // Close the window and write the counts
  always @(negedge idle_ratio.counting) begin
    int file;
    file = $fopen($sformatf("toggles.%m.txt"), "w");
    $fwrite(file, "window %0d %0d nets %0d samples %0d\n", open_ps, last_ps, WIDTH, samples);
    for (int net = 0; net < WIDTH; net++) begin
      if (previous[net / 64][net % 64]) begin
        high_samples[net] = high_samples[net] + (samples - rise_sample[net]);
      end
      $fwrite(file, "%0d %0d %0d\n", net, toggles[net], high_samples[net]);
    end
    $fclose(file);
    $display("idle_ratio: %m counted %0d nets over %0d samples", WIDTH, samples);
  end

endmodule
