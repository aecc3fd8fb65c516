// Stop and restart monitor of one stoppable domain, at its root gate
`timescale 1ns/1ps
module stop_monitor #(
  parameter string DOMAIN = "core",
  parameter int    TIMEOUT_EDGES = 64
) (
  input logic clock,
  input logic gated_clock,
  input logic logic_rst_n,
  input logic request,
  input logic ring_clock,
  input logic rst_n
);

  typedef enum int {OFF, RUNNING, STOPPING, STOPPED, RESTARTING} state_t;

  state_t  state = OFF;
  realtime ring_edge = 0.0;
  realtime start = 0.0;
  realtime edge_time = 0.0;
  realtime gated_time = 0.0;
  realtime last_passed_time = 0.0;
  bit      passed = 1'b0;
  bit      ready = 1'b0;
  bit      opened = 1'b0;
  bit      reset_seen = 1'b0;
  int      edges = 0;
  int      stops = 0;
  int      restarts = 0;
  int      errors = 0;
  int      seed = 1;
  longint  clock_edges = 0;

  function automatic void error(input string text);
    errors++;
    $display("monitor %s error at %0.3f ns: %s", DOMAIN, $realtime, text);
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
  end

  always @(posedge ring_clock) begin
    ring_edge = $realtime;
  end

  always @(posedge clock) begin
    edge_time = $realtime;
    clock_edges++;
  end

  // The gated edge is taken before the flops behind the gate update, so logic_rst_n is the
  // value that the domain's logic sees at this edge.
  always @(posedge gated_clock) begin
    passed = 1'b1;
    gated_time = $realtime;
    ready = logic_rst_n === 1'b1;
  end

  // Monitoring starts when the first chip reset ends, with both gates open
  always @(rst_n) begin
    if (rst_n !== 1'b1) begin
      reset_seen = 1'b1;
      if (state == STOPPING || state == RESTARTING) begin
        error($sformatf("%s %0d cut short by the chip reset", state == STOPPING ? "stop" : "restart",
                        state == STOPPING ? stops - 1 : restarts - 1));
      end
      state = OFF;
    end else if (reset_seen) begin
      state = RUNNING;
    end
  end

  // The request is the CTRL register's stop or reset bit of the domain, so its change marks
  // the ring edge from which a stop or restart is counted.
  always @(request) begin
    if (state != OFF && !$isunknown(request)) begin
      if ($realtime != ring_edge) begin
        error("CTRL changed between ring edges");
      end
      if (request) begin
        if (state == RESTARTING) begin
          error($sformatf("restart %0d cut short by a stop", restarts - 1));
        end
        state = STOPPING;
        stops++;
      end else begin
        if (state == STOPPING) begin
          error($sformatf("stop %0d cut short by a restart", stops - 1));
        end
        state = RESTARTING;
        restarts++;
      end
      start = $realtime;
      edges = 0;
      opened = 1'b0;
    end
  end

  // Each edge is judged half a cycle later, once the gate has passed or suppressed it. An edge
  // at or before the ring edge belongs to the state before the request changed.
  always @(negedge clock) begin
    if (state != OFF && passed && gated_time != edge_time) begin
      error("gated edge without an edge of the ungated clock");
    end
    if (state != OFF && edge_time > 0.0 && !(state inside {STOPPING, RESTARTING} && edge_time <= start)) begin
      case (state)
        RUNNING: begin
          if (!passed) begin
            error("edge suppressed while the domain runs");
          end
        end
        STOPPED: begin
          if (passed) begin
            error($sformatf("edge through the gate after stop %0d", stops - 1));
          end
        end
        STOPPING: begin
          edges++;
          if (passed) begin
            last_passed_time = edge_time;
            if (edges >= TIMEOUT_EDGES) begin
              error($sformatf("stop %0d not taken after %0d edges", stops - 1, edges));
              state = STOPPED;
            end
          end else begin
            $display("monitor %s stop %0d: ring edge %0.3f ns, %0d cycles, last gated edge %0.3f ns",
                     DOMAIN, stops - 1, start, edges - 1, edges > 1 ? last_passed_time : 0.0);
            state = STOPPED;
          end
        end
        RESTARTING: begin
          edges++;
          if (passed) begin
            opened = 1'b1;
          end else if (opened) begin
            error($sformatf("edge suppressed after restart %0d opened the gate", restarts - 1));
          end
          if (passed && ready) begin
            $display("monitor %s restart %0d: ring edge %0.3f ns, first edge %0d out of reset",
                     DOMAIN, restarts - 1, start, edges);
            state = RUNNING;
          end else if (edges >= TIMEOUT_EDGES) begin
            error($sformatf("restart %0d not running after %0d edges", restarts - 1, edges));
            state = RUNNING;
          end
        end
        default: ;
      endcase
    end
    passed = 1'b0;
  end

  final begin
    if (state == STOPPING || state == RESTARTING) begin
      error($sformatf("%s %0d not finished at the end of the run", state == STOPPING ? "stop" : "restart",
                      state == STOPPING ? stops - 1 : restarts - 1));
    end
    $display("monitor %s summary: %0d stops, %0d restarts, %0d errors, %0d clock edges, seed %0d",
             DOMAIN, stops, restarts, errors, clock_edges, seed);
  end

endmodule
