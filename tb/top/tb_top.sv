// ============================================================================
// tb_top.sv : top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_top #(
    parameter int VARIANT        = 0,
    parameter int FRAME_HEIGHT   = 0,
    parameter int RING_SLOTS     = 58_254,
    parameter int RING_RESERVE   = 1_024,
    parameter int RETRAIN_CYCLES = 100_000_000
);

    // ========================================================================
    // Pads
    // ========================================================================

    logic       osc_clock;
    logic [3:0] camera_clock_p;
    logic [3:0] camera_clock_n;
    logic [3:0] camera_lane0_p;
    logic [3:0] camera_lane0_n;
    logic [3:0] camera_lane1_p;
    logic [3:0] camera_lane1_n;
    wire  [3:0] camera_trigger;
    wire  [3:0] camera_reset_n;
    wire  [1:0] i2c_scl;
    wire  [1:0] i2c_sda;
    wire  [7:0] hyperram_dq;
    wire        hyperram_rwds;
    wire        hyperram_cs_n;
    wire        hyperram_ck_p;
    wire        hyperram_ck_n;
    wire        hyperram_reset_n;
    wire        bridge_clock;
    wire  [7:0] bridge_data;
    wire        bridge_rxf_n;
    wire        bridge_txe_n;
    wire        bridge_rd_n;
    wire        bridge_wr_n;
    wire        bridge_oe_n;
    wire        bridge_siwu_n;

    // Camera models find their stream by the index strapped on the lane
    // pads. Their clock pads are idle because the models make the divided
    // clock themselves.
    for (genvar camera = 0; camera < 4; camera++) begin : straps
        assign camera_lane0_p[camera] = camera[0];
        assign camera_lane0_n[camera] = !camera[0];
        assign camera_lane1_p[camera] = camera[1];
        assign camera_lane1_n[camera] = !camera[1];
        assign camera_clock_p[camera] = 1'b0;
        assign camera_clock_n[camera] = 1'b1;
    end

    // Open-drain I2C with board pull-ups and one sensor on each side
    pullup (i2c_scl[0]);
    pullup (i2c_scl[1]);
    pullup (i2c_sda[0]);
    pullup (i2c_sda[1]);

    for (genvar side = 0; side < 2; side++) begin : sensors
        i2c_sensor #(.SIDE(side)) sensor (
            .scl (i2c_scl[side]),
            .sda (i2c_sda[side])
        );
    end

    // ========================================================================
    // Board oscillator and devices
    // ========================================================================

    initial begin
        osc_clock = 1'b0;
        forever #20 osc_clock = !osc_clock;
    end

    hyperram_device memory (
        .ck_p    (hyperram_ck_p),
        .ck_n    (hyperram_ck_n),
        .cs_n    (hyperram_cs_n),
        .reset_n (hyperram_reset_n),
        .rwds    (hyperram_rwds),
        .dq      (hyperram_dq)
    );

    ft232h_host host (
        .clkout (bridge_clock),
        .data   (bridge_data),
        .rxf_n  (bridge_rxf_n),
        .txe_n  (bridge_txe_n),
        .rd_n   (bridge_rd_n),
        .wr_n   (bridge_wr_n),
        .oe_n   (bridge_oe_n),
        .siwu_n (bridge_siwu_n)
    );

    // ========================================================================
    // Design
    // ========================================================================

    // The synthesized netlist has its parameters built in
`ifdef KPA_NETLIST
    kpa_top dut (.*);
`else
    kpa_top #(
        .VARIANT        (VARIANT),
        .FRAME_HEIGHT   (FRAME_HEIGHT),
        .RING_SLOTS     (RING_SLOTS),
        .RING_RESERVE   (RING_RESERVE),
        .RETRAIN_CYCLES (RETRAIN_CYCLES)
    ) dut (.*);
`endif

    // ========================================================================
    // Domain resets
    // ========================================================================

    // The first release of a domain is its power-on reset. Later pulses are
    // logged with the byte count of the host at that time.
    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    function automatic bit log_reset(string domain, logic level, bit powered);
        if (!powered) begin
            if (level && domain == "engine") $display("event engine_release %0d", now_ps());
            return level;
        end
        $display("event reset %s %s %0d %0d", domain, level ? "release" : "assert", now_ps(),
                 host.received_count);
        if (domain == "engine" && level) $display("event engine_release %0d", now_ps());
        return 1'b1;
    endfunction

    initial begin
`ifdef KPA_RESET_ENGINE
        $display("tb_top: reset probes on");
`else
        $display("tb_top: reset probes off");
`endif
    end

    // The sensor bus monitors end a transfer that an engine reset cuts
    logic sensor_master_reset_n;

`ifdef KPA_RESET_ENGINE
    assign sensor_master_reset_n = `KPA_RESET_ENGINE;
`else
    assign sensor_master_reset_n = 1'b1;
`endif

`ifdef KPA_RESET_ENGINE
    bit engine_powered = 1'b0;
    always @(`KPA_RESET_ENGINE) engine_powered = log_reset("engine", `KPA_RESET_ENGINE, engine_powered);
`endif
`ifdef KPA_RESET_DESCRIPTOR
    bit descriptor_powered = 1'b0;
    always @(`KPA_RESET_DESCRIPTOR) begin
        descriptor_powered = log_reset("descriptor", `KPA_RESET_DESCRIPTOR, descriptor_powered);
    end
`endif
`ifdef KPA_RESET_HYPERRAM
    bit hyperram_powered = 1'b0;
    always @(`KPA_RESET_HYPERRAM) begin
        hyperram_powered = log_reset("hyperram", `KPA_RESET_HYPERRAM, hyperram_powered);
    end
`endif
`ifdef KPA_RESET_BRIDGE
    bit bridge_powered = 1'b0;
    always @(`KPA_RESET_BRIDGE) bridge_powered = log_reset("bridge", `KPA_RESET_BRIDGE, bridge_powered);
`endif
`ifdef KPA_RESET_CAMERA
    for (genvar camera = 0; camera < 4; camera++) begin : camera_resets
        bit powered = 1'b0;
        always @(`KPA_RESET_CAMERA[camera]) begin
            powered = log_reset($sformatf("camera%0d", camera), `KPA_RESET_CAMERA[camera], powered);
        end
    end
`endif

    // The bridge domain has no CONTROL bit, so its reset is made by forcing
    // the PLL lock input of the reset controller low
    initial begin
        int     schedule;
        int     count;
        longint at_ns;
        int     domain;
        int     level;
        string  name;

        if (!$value$plusargs("forced=%s", name)) $fatal(1, "tb_top: +forced is not given");
        schedule = $fopen(name, "r");
        if (schedule == 0) $fatal(1, "tb_top: cannot open %s", name);
        if ($fscanf(schedule, "%d\n", count) != 1) $fatal(1, "tb_top: %s has a bad first line", name);
        for (int i = 0; i < count; i++) begin
            if ($fscanf(schedule, "%d %d %d\n", at_ns, domain, level) != 3) begin
                $fatal(1, "tb_top: %s has a bad line", name);
            end
            if (at_ns * 1000 > now_ps()) #((at_ns * 1000 - now_ps()) * 1ps);
            unique case (domain)
`ifdef KPA_FORCE_BRIDGE
                3: begin
                    if (level != 0) force `KPA_FORCE_BRIDGE = 1'b0;
                    else release `KPA_FORCE_BRIDGE;
                end
`endif
                default: $fatal(1, "tb_top: no forced reset for domain %0d in this build", domain);
            endcase
        end
        $fclose(schedule);
    end

    // ========================================================================
    // Bridge resets timed inside a unit of the stream
    // ========================================================================

    // The units are framed at the pins by their first byte, as the host
    // frames them. The pins are read at the falling edge, where they hold
    // what the chip takes at the next rising edge.
    longint pin_count  = 0;
    int     unit_taken = 0;
    int     unit_bytes = 0;
    byte    unit_kind  = 0;
    bit     cut_armed  = 1'b0;
    bit     cut_hit    = 1'b0;
    byte    cut_kind;
    int     cut_position;

    always @(negedge bridge_clock) begin
        if (!bridge_wr_n && !bridge_txe_n) begin
            pin_count++;
            if (unit_taken == unit_bytes) begin
                unit_kind  = bridge_data;
                unit_bytes = bridge_data == 8'h52 ? 16 : 144;
                unit_taken = 1;
            end else begin
                unit_taken++;
            end
            if (cut_armed && unit_kind == cut_kind && unit_taken == cut_position) cut_hit = 1'b1;
        end
    end

    // Every record that the packetizer completes with zeros is logged with
    // the bytes taken at the pins by then. Its last byte is then at most four
    // bytes from the pins.
`ifdef KPA_CROSSINGS
    longint records_cut_seen = 0;

    initial $display("event cut_probe on");

    always @(negedge bridge_clock) begin
        if (`KPA_CROSSINGS.stream.records_cut == 32'(records_cut_seen + 1)) begin
            $display("event record_cut %0d %0d", now_ps(), pin_count);
        end
        records_cut_seen = `KPA_CROSSINGS.stream.records_cut;
    end
`endif

    // From at_ns on, the reset is forced 1 ns after the edge at which the
    // chip takes byte position of a unit of the given kind. Its release stays
    // at end_ns, so that the first access after it keeps its planned time.
    initial begin
        int     schedule;
        int     count;
        longint at_ns;
        longint end_ns;
        int     kind;
        int     position;
        string  name;

        if (!$value$plusargs("cuts=%s", name)) $fatal(1, "tb_top: +cuts is not given");
        schedule = $fopen(name, "r");
        if (schedule == 0) $fatal(1, "tb_top: cannot open %s", name);
        if ($fscanf(schedule, "%d\n", count) != 1) $fatal(1, "tb_top: %s has a bad first line", name);
        for (int i = 0; i < count; i++) begin
            if ($fscanf(schedule, "%d %d %d %d\n", at_ns, end_ns, kind, position) != 4) begin
                $fatal(1, "tb_top: %s has a bad line", name);
            end
`ifdef KPA_FORCE_BRIDGE
            if (at_ns * 1000 > now_ps()) #((at_ns * 1000 - now_ps()) * 1ps);
            cut_kind     = byte'(kind);
            cut_position = position;
            cut_hit      = 1'b0;
            cut_armed    = 1'b1;

            // A reset shorter than 2 us is not made
            while (!cut_hit && now_ps() < (end_ns - 2_000) * 1000) @(posedge bridge_clock);
            cut_armed = 1'b0;
            if (!cut_hit) begin
                $display("event cut %0d %0d missed %0d %0d %0d", kind, position, now_ps(), host.received_count,
                         pin_count);
                continue;
            end

            #1ns;
            $display("event cut %0d %0d hit %0d %0d %0d", kind, position, now_ps(), host.received_count,
                     pin_count);
            force `KPA_FORCE_BRIDGE = 1'b0;
            #((end_ns * 1000 - now_ps()) * 1ps);
            release `KPA_FORCE_BRIDGE;
`else
            $fatal(1, "tb_top: no forced bridge reset in this build");
`endif
        end
        $fclose(schedule);
    end

    // ========================================================================
    // Resets timed against a window handshake
    // ========================================================================

    // From at_ns on, the testbench waits for the given phase of the window's
    // four-phase handshake and then forces the reset request of the slave
    // domain for length_ns. Phases: 1 request only, 2 request and
    // acknowledge, 3 acknowledge only, 4 acknowledge dropped at the slave
    // while the master still sees it.
`ifdef KPA_CROSSINGS
    wire [2:0] window_request = {`KPA_CROSSINGS.ring_crossing.request,
                                 `KPA_CROSSINGS.sensor_crossing.request,
                                 `KPA_CROSSINGS.frame_sync_crossing.request};
    wire [2:0] window_acknowledge = {`KPA_CROSSINGS.ring_crossing.acknowledge,
                                     `KPA_CROSSINGS.sensor_crossing.acknowledge,
                                     `KPA_CROSSINGS.frame_sync_crossing.acknowledge};
    wire [2:0] window_acknowledge_seen = {`KPA_CROSSINGS.ring_crossing.acknowledge_synced,
                                          `KPA_CROSSINGS.sensor_crossing.acknowledge_synced,
                                          `KPA_CROSSINGS.frame_sync_crossing.acknowledge_synced};

    function automatic bit in_phase(int window, int phase);
        unique case (phase)
            1:       return window_request[window] && !window_acknowledge[window];
            2:       return window_request[window] && window_acknowledge[window];
            3:       return !window_request[window] && window_acknowledge[window];
            default: return !window_request[window] && !window_acknowledge[window] &&
                            window_acknowledge_seen[window];
        endcase
    endfunction
`endif

    initial begin
        int     schedule;
        int     count;
        longint at_ns;
        longint length_ns;
        longint deadline_ps;
        int     window;
        int     phase;
        bit     found;
        string  name;

        if (!$value$plusargs("handshakes=%s", name)) $fatal(1, "tb_top: +handshakes is not given");
        schedule = $fopen(name, "r");
        if (schedule == 0) $fatal(1, "tb_top: cannot open %s", name);
        if ($fscanf(schedule, "%d\n", count) != 1) $fatal(1, "tb_top: %s has a bad first line", name);
        for (int i = 0; i < count; i++) begin
            if ($fscanf(schedule, "%d %d %d %d\n", at_ns, window, phase, length_ns) != 4) begin
                $fatal(1, "tb_top: %s has a bad line", name);
            end
`ifdef KPA_CROSSINGS
            if (at_ns * 1000 > now_ps()) #((at_ns * 1000 - now_ps()) * 1ps);

            // The oscillator edges bound the wait
            deadline_ps = now_ps() + 100_000_000;
            found       = in_phase(window, phase);
            while (!found && now_ps() < deadline_ps) begin
                @(window_request or window_acknowledge or window_acknowledge_seen or osc_clock);
                found = in_phase(window, phase);
            end
            if (!found) begin
                $display("event handshake %0d %0d missed %0d", window, phase, now_ps());
                continue;
            end

            $display("event handshake %0d %0d hit %0d", window, phase, now_ps());
            if (window == 2) force `KPA_REQUEST_HYPERRAM = 1'b1;
            else             force `KPA_REQUEST_ENGINE = 1'b1;
            #(length_ns * 1ns);
            if (window == 2) release `KPA_REQUEST_HYPERRAM;
            else             release `KPA_REQUEST_ENGINE;
`else
            $fatal(1, "tb_top: no window handshake probes in this build");
`endif
        end
        $fclose(schedule);
    end

    // ========================================================================
    // HyperRAM resets timed against a first word taken by the bridge
    // ========================================================================

    // From at_ns on, the testbench waits for the packetizer to load the
    // last byte of a record, which it does two bridge cycles before it
    // takes the next first word when one is waiting, and forces the
    // HyperRAM reset request 1 ns after the rising edge that loads it
    // (offset 0) or the offset-th edge after. It logs the first word taken
    // from that edge to six cycles after the reset (-1 when there is none).
    // The release stays at end_ns.
    initial begin
        int     schedule;
        int     count;
        longint at_ns;
        longint end_ns;
        int     offset;
        longint reset_ps;
        longint take_ps;
        string  name;

        if (!$value$plusargs("takes=%s", name)) $fatal(1, "tb_top: +takes is not given");
        schedule = $fopen(name, "r");
        if (schedule == 0) $fatal(1, "tb_top: cannot open %s", name);
        if ($fscanf(schedule, "%d\n", count) != 1) $fatal(1, "tb_top: %s has a bad first line", name);
        for (int i = 0; i < count; i++) begin
            if ($fscanf(schedule, "%d %d %d\n", at_ns, end_ns, offset) != 3) begin
                $fatal(1, "tb_top: %s has a bad line", name);
            end
`ifdef KPA_CROSSINGS
            if (at_ns * 1000 > now_ps()) #((at_ns * 1000 - now_ps()) * 1ps);
            while (!(`KPA_CROSSINGS.stream.state == 3'd2 && `KPA_CROSSINGS.stream.load &&
                     `KPA_CROSSINGS.stream.position == 8'd143) && now_ps() < (end_ns - 2_000) * 1000) begin
                @(posedge bridge_clock);
                #0.1ns;
            end
            if (now_ps() >= (end_ns - 2_000) * 1000) begin
                $display("event take_reset missed %0d -1", now_ps());
                continue;
            end

            take_ps = -1;
            for (int edge_count = 0; edge_count < offset + 6; edge_count++) begin
                bit taking;
                #0.1ns;
                taking = `KPA_CROSSINGS.stream.record_ready && `KPA_CROSSINGS.stream.record_valid &&
                         `KPA_CROSSINGS.stream.record_data[32];
                @(posedge bridge_clock);
                if (take_ps < 0 && taking) take_ps = now_ps();
                if (edge_count == offset) begin
                    #1ns;
                    reset_ps = now_ps();
                    force `KPA_REQUEST_HYPERRAM = 1'b1;
                end
            end
            $display("event take_reset hit %0d %0d", reset_ps, take_ps);
            #((end_ns * 1000 - now_ps()) * 1ps);
            release `KPA_REQUEST_HYPERRAM;
`else
            $fatal(1, "tb_top: no bridge probes in this build");
`endif
        end
        $fclose(schedule);
    end

    // ========================================================================
    // HyperRAM resets timed inside a training
    // ========================================================================

    // From at_ns on, the testbench waits for the next training period that
    // the training monitor sees begin, and forces the HyperRAM reset request
    // delay_ns after its start. The release stays at end_ns, so that the
    // first access after it keeps its planned time.
    initial begin
        int     schedule;
        int     count;
        longint at_ns;
        longint end_ns;
        longint delay_ns;
        longint begun_ps;
        string  name;

        if (!$value$plusargs("trainings=%s", name)) $fatal(1, "tb_top: +trainings is not given");
        schedule = $fopen(name, "r");
        if (schedule == 0) $fatal(1, "tb_top: cannot open %s", name);
        if ($fscanf(schedule, "%d\n", count) != 1) $fatal(1, "tb_top: %s has a bad first line", name);
        for (int i = 0; i < count; i++) begin
            if ($fscanf(schedule, "%d %d %d\n", at_ns, end_ns, delay_ns) != 3) begin
                $fatal(1, "tb_top: %s has a bad line", name);
            end
`ifdef KPA_TRAINING_MONITOR
            if (at_ns * 1000 > now_ps()) #((at_ns * 1000 - now_ps()) * 1ps);

            // A training already running at at_ns is not the next one
            while (training.training && now_ps() < (end_ns - 2_000) * 1000) @(posedge osc_clock);
            while (!training.training && now_ps() < (end_ns - 2_000 - delay_ns) * 1000) @(posedge osc_clock);
            if (!training.training) begin
                $display("event training_reset missed %0d", now_ps());
                continue;
            end
            begun_ps = training.start_ps;
            if (begun_ps + delay_ns * 1000 > now_ps()) #((begun_ps + delay_ns * 1000 - now_ps()) * 1ps);
            $display("event training_reset hit %0d %0d", now_ps(), begun_ps);
            force `KPA_REQUEST_HYPERRAM = 1'b1;
            #((end_ns * 1000 - now_ps()) * 1ps);
            release `KPA_REQUEST_HYPERRAM;
`else
            $fatal(1, "tb_top: no training monitor in this build");
`endif
        end
        $fclose(schedule);
    end

    // ========================================================================
    // Bundles timed against a frame start
    // ========================================================================

    // From hold_ns on, the slave side of the configuration crossing is kept
    // from seeing request until the engine 0 pipeline holds a start event of
    // camera 0 one cycle ahead of the frame event. The release then lands the
    // bundle offset cycles from the edge at which the extremum test takes the
    // frame start. The hold must stay below the 1,024-cycle time-out.
`ifdef KPA_CROSSINGS
    localparam int EVENT_TYPE_BIT = 5;

    wire       engine_0_clock  = dut.core.engine_clock;
    wire [2:0] stage_kind      = dut.core.slice[0].engine_unit.kind[21];
    wire       stage_camera    = dut.core.slice[0].engine_unit.camera[21];
    wire [1:0] stage_type      = dut.core.slice[0].engine_unit.token[21][EVENT_TYPE_BIT +: 2];
    wire [$bits(`KPA_CROSSINGS.config_crossing.slave_write_data)-1:0] bundle_levels =
        `KPA_CROSSINGS.config_crossing.slave_write_data;
`endif

    initial begin
        int     schedule;
        int     count;
        longint hold_ns;
        longint deadline_ps;
        longint start_ps;
        int     offset;
        int     cycles;
        bit     found;
        string  name;
`ifdef KPA_CROSSINGS
        logic [$bits(bundle_levels)-1:0] levels;
`endif

        if (!$value$plusargs("bundles=%s", name)) $fatal(1, "tb_top: +bundles is not given");
        schedule = $fopen(name, "r");
        if (schedule == 0) $fatal(1, "tb_top: cannot open %s", name);
        if ($fscanf(schedule, "%d\n", count) != 1) $fatal(1, "tb_top: %s has a bad first line", name);
        for (int i = 0; i < count; i++) begin
            if ($fscanf(schedule, "%d %d\n", hold_ns, offset) != 2) $fatal(1, "tb_top: %s has a bad line", name);
`ifdef KPA_CROSSINGS
            if (hold_ns * 1000 > now_ps()) #((hold_ns * 1000 - now_ps()) * 1ps);
            force `KPA_CROSSINGS.config_crossing.request_synced = 1'b0;

            // Start event one stage before the frame event register
            deadline_ps = now_ps() + 15_000_000;
            found       = 1'b0;
            while (!found && now_ps() < deadline_ps) begin
                @(negedge engine_0_clock);
                found = stage_kind == engine_package::KIND_EVENT && stage_camera == 1'b0 &&
                        stage_type == engine_package::EVENT_START;
            end
            if (!found) begin
                release `KPA_CROSSINGS.config_crossing.request_synced;
                $display("event bundle %0d missed %0d", offset, now_ps());
                continue;
            end

            // Edge 2 from here is the frame start at the extremum test. The
            // request is forced high rather than released, because a released
            // flop output would keep its forced value until its next edge.
            start_ps = now_ps();
            for (int k = 0; k <= offset; k++) @(negedge engine_0_clock);
            levels = bundle_levels;
            force `KPA_CROSSINGS.config_crossing.request_synced = 1'b1;
            cycles = offset + 1;
            do begin
                @(posedge engine_0_clock);
                cycles++;
                @(negedge engine_0_clock);
            end while (bundle_levels == levels && cycles < 64);
            release `KPA_CROSSINGS.config_crossing.request_synced;
            $display("event bundle %0d landed %0d %0d %0d", offset, cycles - 2, start_ps, now_ps());
`else
            $fatal(1, "tb_top: no configuration crossing probe in this build");
`endif
        end
        $fclose(schedule);
    end

    // ========================================================================
    // Camera control pins
    // ========================================================================

    // Every change of the trigger and camera reset pins is written to
    // pins.log in the host directory, from which the scoreboard measures
    // trigger periods and widths.
    int pins_file;

    initial begin
        string directory;
        if (!$value$plusargs("host_dir=%s", directory)) $fatal(1, "tb_top: +host_dir is not given");
        pins_file = $fopen({directory, "/pins.log"}, "w");
        if (pins_file == 0) $fatal(1, "tb_top: cannot open %s/pins.log", directory);
        forever begin
            $fdisplay(pins_file, "pins %0d %b %b", now_ps(), camera_trigger, camera_reset_n);
            @(camera_trigger or camera_reset_n);
        end
    end

    final begin
        if (pins_file != 0) begin
            $fdisplay(pins_file, "end %0d", now_ps());
            $fclose(pins_file);
        end
    end

    // ========================================================================
    // End of run
    // ========================================================================

    // The run ends once the streams are over and the host has seen no byte
    // for idle_us, or at limit_us, which the scoreboard counts as a fault.
    initial begin
        int     minimum_us;
        int     limit_us;
        int     idle_us;
        int     stop_us;
        longint last_count;
        longint last_change_ps;

        if (!$value$plusargs("minimum_us=%d", minimum_us)) $fatal(1, "tb_top: +minimum_us is not given");
        if (!$value$plusargs("limit_us=%d", limit_us)) $fatal(1, "tb_top: +limit_us is not given");
        if (!$value$plusargs("idle_us=%d", idle_us)) $fatal(1, "tb_top: +idle_us is not given");
        $display("tb_top: VARIANT %0d FRAME_HEIGHT %0d, run %0d to %0d us", VARIANT, FRAME_HEIGHT,
                 minimum_us, limit_us);
        $display("tb_top: ring %0d slots, reserve %0d", RING_SLOTS, RING_RESERVE);
        $display("tb_top: retrain every %0d cycles", RETRAIN_CYCLES);
        last_count     = 0;
        last_change_ps = 0;
        if ($value$plusargs("stop_us=%d", stop_us)) begin
            #(stop_us * 1us);
            $display("tb_top: finished %0d smoke", now_ps());
            $finish;
        end
        forever begin
            #10us;
            $display("event bytes %0d %0d", now_ps(), host.received_count);
            if (host.received_count != last_count) begin
                last_count     = host.received_count;
                last_change_ps = now_ps();
            end
            if (now_ps() >= longint'(limit_us) * 1_000_000) begin
                $display("tb_top: finished %0d timeout", now_ps());
                $finish;
            end
            if (now_ps() >= longint'(minimum_us) * 1_000_000 &&
                now_ps() - last_change_ps >= longint'(idle_us) * 1_000_000) begin
                $display("tb_top: finished %0d idle", now_ps());
                $finish;
            end
        end
    end

`ifdef KPA_FOUR_STATE
    // ========================================================================
    // Unknown control outputs
    // ========================================================================

    // Every control output is sampled on the oscillator from check_us on,
    // after the resets of the first start-up have been released.
    initial begin
        int check_us;
        if (!$value$plusargs("check_us=%d", check_us)) check_us = 60;
        #(check_us * 1us);
        $display("four_state: checking from %0d us", check_us);
        forever begin
            @(posedge osc_clock);
            if ((^{camera_trigger, camera_reset_n}) === 1'bx) begin
                $display("four_state: X camera %b %b at %0d", camera_trigger, camera_reset_n, now_ps());
            end
            if ((^{hyperram_cs_n, hyperram_ck_p, hyperram_ck_n, hyperram_reset_n}) === 1'bx) begin
                $display("four_state: X hyperram %b %b %b %b at %0d", hyperram_cs_n, hyperram_ck_p,
                         hyperram_ck_n, hyperram_reset_n, now_ps());
            end
            if ((^{bridge_rd_n, bridge_wr_n, bridge_oe_n, bridge_siwu_n}) === 1'bx) begin
                $display("four_state: X bridge %b %b %b %b at %0d", bridge_rd_n, bridge_wr_n, bridge_oe_n,
                         bridge_siwu_n, now_ps());
            end
            if (!bridge_wr_n && (^bridge_data) === 1'bx) begin
                $display("four_state: X bridge data %b at %0d", bridge_data, now_ps());
            end
            if ((^{i2c_scl, i2c_sda}) === 1'bx) begin
                $display("four_state: X i2c %b %b at %0d", i2c_scl, i2c_sda, now_ps());
            end
        end
    end
`endif

    initial begin
        int progress_us;
        if ($value$plusargs("progress_us=%d", progress_us)) begin
            forever begin
                #(progress_us * 1us);
                $display("note %0d us, %0d bytes received", now_ps() / 1_000_000, host.received_count);
            end
        end
    end

endmodule
