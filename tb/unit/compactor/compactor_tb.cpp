// ============================================================================
// compactor_tb.cpp : keypoint compactor unit testbench
// ============================================================================

#include "Vkeypoint_compactor.h"
#include "verilated.h"

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

#ifndef TB_VARIANT
#define TB_VARIANT 0
#endif
#ifndef TB_ENGINE
#define TB_ENGINE 0
#endif
#ifndef TB_FRAME_HEIGHT
#define TB_FRAME_HEIGHT 400
#endif
#ifndef TB_OCCUPANCY_BOUND
#define TB_OCCUPANCY_BOUND 168
#endif

// ============================================================================
// Model vectors
// ============================================================================

struct Candidate {
    int octave, level, x, y, value, polarity, label, release;
};

struct Kept {
    int index, octave, level, x, y, value, polarity;
};

struct Interval {
    int interval, tokens, grant, buffered, overflow, kept, tokens_after;
};

struct Vectors {
    std::string name;
    int width[3] = {0, 0, 0};
    int height[3] = {0, 0, 0};
    std::vector<std::array<int16_t, 4>> dog[3];
    std::vector<Candidate> candidates;
    std::vector<Kept> kept;
    std::vector<Interval> intervals;
    long total_candidates = 0, total_overflow = 0, total_dropped = 0;
};

static std::vector<std::vector<long>> read_table(const std::string &path, size_t fields) {
    FILE *file = fopen(path.c_str(), "r");
    if (!file) {
        fprintf(stderr, "error: cannot open %s\n", path.c_str());
        exit(2);
    }
    std::vector<std::vector<long>> rows;
    std::vector<long> row;
    char line[512];
    while (fgets(line, sizeof line, file)) {
        row.clear();
        char *cursor = line;
        char *end;
        for (;;) {
            long value = strtol(cursor, &end, 10);
            if (end == cursor) break;
            row.push_back(value);
            cursor = end;
        }
        if (row.empty()) continue;
        if (row.size() != fields) {
            fprintf(stderr, "error: %s has a line with %zu fields, expected %zu\n", path.c_str(),
                    row.size(), fields);
            exit(2);
        }
        rows.push_back(row);
    }
    fclose(file);
    return rows;
}

static Vectors load_vectors(const std::string &directory, const std::string &stem) {
    Vectors v;
    v.name = stem;
    for (int o = 0; o < 3; o++) {
        auto rows = read_table(directory + "/" + stem + "_pyramid_o" + std::to_string(o) + ".txt", 7);
        int w = 0, h = 0;
        for (auto &r : rows) {
            w = std::max(w, int(r[1]) + 1);
            h = std::max(h, int(r[0]) + 1);
        }
        v.width[o] = w;
        v.height[o] = h;
        v.dog[o].assign(size_t(w) * h, {0, 0, 0, 0});
        for (auto &r : rows)
            v.dog[o][size_t(r[0]) * w + r[1]] = {int16_t(r[2]), int16_t(r[3]), int16_t(r[4]),
                                                  int16_t(r[5])};
    }
    for (auto &r : read_table(directory + "/" + stem + "_candidates.txt", 8))
        v.candidates.push_back({int(r[0]), int(r[1]), int(r[2]), int(r[3]), int(r[4]), int(r[5]),
                                int(r[6]), int(r[7])});
    for (auto &r : read_table(directory + "/" + stem + "_kept.txt", 7))
        v.kept.push_back({int(r[0]), int(r[1]), int(r[2]), int(r[3]), int(r[4]), int(r[5]), int(r[6])});
    for (auto &r : read_table(directory + "/" + stem + "_intervals.txt", 7))
        v.intervals.push_back({int(r[0]), int(r[1]), int(r[2]), int(r[3]), int(r[4]), int(r[5]),
                               int(r[6])});
    for (auto &i : v.intervals) {
        v.total_candidates += i.buffered + i.overflow;
        v.total_overflow += i.overflow;
        v.total_dropped += i.buffered - i.kept + i.overflow;
    }
    for (size_t i = 0; i < v.kept.size(); i++)
        if (v.kept[i].index != int(i)) {
            fprintf(stderr, "error: %s kept list is not in index order\n", stem.c_str());
            exit(2);
        }
    return v;
}

// ============================================================================
// Scenario
// ============================================================================

struct Scenario {
    std::string name;
    int frames = 1;               // frames per camera
    double bubble = 0.05;         // chance of an idle bus cycle
    int camera_offset = 317;      // camera 1 behind camera 0, cycles
    int contrast = 16;
    int carry_limit = 48;
    int ready_mode = 0;           // 0 always, 1 random, 2 long stalls, 3 one hold
    long hold_from = 0, hold_until = 0;
    int abort_camera = -1, abort_frame = 0, abort_row = 0;
    long reset_at = -1;           // cycle of reset assertion
    int reset_length = 20;
    long peer_reset_at = -1;
    int peer_reset_length = 3000;
    bool check_occupancy = true;
    unsigned seed = 1;
    // Bundle swaps around frame starts. Frame i (camera-major) sees its own
    // bundle and the other one swapped bundle_offsets[i] cycles from the
    // cycle of its start event, and must take its own, which follows the swap
    // when the offset is at most 1.
    std::vector<int> bundle_offsets;
    int other_contrast = 24;
    int other_carry_limit = 8;
};

// ============================================================================
// Testbench state
// ============================================================================

static const int VARIANT = TB_VARIANT;
static const int ENGINE = TB_ENGINE;
static const int HEIGHT = TB_FRAME_HEIGHT;
static const int CAMERAS = VARIANT == 0 ? 2 : 1;
static const int LINE_PERIOD = VARIANT == 0 ? 2003 : 2042;
static const int FRAME_LINES = HEIGHT + 16;
static const int OCCUPANCY_BOUND = TB_OCCUPANCY_BOUND;
static const long LATENESS_BOUND = 1024;
static const long BUNDLE_LEAD = 3;           // idle cycles ahead of a start with a bundle swap

static long failures = 0;
static long checks = 0;

#define CHECK(condition, ...)                                   \
    do {                                                        \
        checks++;                                               \
        if (!(condition)) {                                     \
            failures++;                                         \
            if (failures <= 40) {                               \
                fprintf(stderr, "FAIL %s:%d: ", __FILE__, __LINE__); \
                fprintf(stderr, __VA_ARGS__);                   \
                fprintf(stderr, "\n");                          \
            }                                                   \
        }                                                       \
    } while (0)

// One camera frame as the testbench sent it
struct FrameRun {
    int camera = 0;
    int number = 0;                // index in the scenario
    const Vectors *vectors = nullptr;
    long counter = -1;             // frame counter the unit must report, -1 when not expected
    bool started = false, ended = false, aborted = false, cut_by_reset = false;
    bool peer_cut = false;
    uint32_t start_time = 0, end_time = 0;
    // observed
    size_t candidate_seen[3] = {0, 0, 0};
    std::set<int> jobs;
    long jobs_taken = 0;
    bool token_done = false;
    uint64_t token[4] = {0, 0, 0, 0};
    long issued = -1;              // issued count the token must carry
    long release_cycle[3][1024];   // cycle the row_done of row y was sent
};

struct Item {
    bool event;
    int type;                      // 0 start, 1 end, 2 abort
    int camera, octave, row;
    FrameRun *frame;
};

class Bench {
public:
    Bench(const Scenario &s, std::vector<const Vectors *> camera_vectors)
        : scenario(s), vectors(camera_vectors), random(s.seed) {
        dut = new Vkeypoint_compactor;
        for (int c = 0; c < CAMERAS; c++)
            for (int f = 0; f < s.frames; f++) {
                FrameRun *run = new FrameRun;
                run->camera = c;
                run->number = f;
                run->vectors = vectors[c];
                for (auto &o : run->release_cycle)
                    for (auto &r : o) r = -1;
                runs.push_back(run);
            }
    }

    ~Bench() {
        dut->final();
        delete dut;
        for (auto *r : runs) delete r;
    }

    void run();

private:
    Scenario scenario;
    std::vector<const Vectors *> vectors;
    std::mt19937 random;
    Vkeypoint_compactor *dut;
    std::vector<FrameRun *> runs;
    long cycle = 0;

    // bus scheduling
    std::deque<Item> queue;
    bool streaming = false;
    Item current{};
    int column = 0;
    bool row_done_pending = false;
    Item done_item{};
    long counter_since_reset[2] = {0, 0};
    FrameRun *live[2] = {nullptr, nullptr};      // frame whose candidates are arriving
    std::map<std::pair<int, long>, FrameRun *> by_counter;
    uint32_t start_time[2] = {0, 0}, end_time[2] = {0, 0};
    bool in_reset = false;
    bool peer_reset = false;
    long bundle_announced = -1;    // cycle at which the next start was held back
    long bundle_swap = -1;
    long bundle_quiet_until = 0;
    bool bundle_own_before = true;
    long max_queue = 0;
    long max_occupancy = 0;
    long max_lateness = 0;
    long released = 0;
    int token_word = 0;
    FrameRun *token_frame = nullptr;
    std::vector<FrameRun *> released_token_order;
    long issued[2] = {0, 0};       // keypoint jobs per camera, never reset
    long tokens_passed_by_later_jobs = 0;
    long later_jobs_ahead = 0;

    int ready_row(int octave, int row) const;
    void camera_row_complete(FrameRun *run, int row);
    void drive();
    void observe();
    void check_candidate(uint64_t data);
    void check_job(const uint32_t *word);
    void finish();
};

int Bench::ready_row(int octave, int row) const {
    int h1 = HEIGHT >> 1, h2 = HEIGHT >> 2;
    if (octave == 0) return std::min(row + 4, HEIGHT - 1);
    if (octave == 1) return std::min(2 * std::min(row + 4, h1 - 1) + 4, HEIGHT - 1);
    return std::min(4 * std::min(row + 4, h2 - 1) + 12, HEIGHT - 1);
}

void Bench::camera_row_complete(FrameRun *run, int row) {
    if (run->aborted) return;
    for (int o = 0; o < 3; o++) {
        int rows = HEIGHT >> o;
        for (int j = 0; j < rows; j++)
            if (ready_row(o, j) == row) queue.push_back({false, 0, run->camera, o, j, run});
    }
    if (row == HEIGHT - 1) queue.push_back({true, 1, run->camera, 0, 0, run});
}

// ============================================================================
// Stimulus
// ============================================================================

void Bench::drive() {
    std::uniform_real_distribution<double> chance(0.0, 1.0);

    // camera timeline
    for (int c = 0; c < CAMERAS; c++) {
        long offset = c * scenario.camera_offset + 500;
        long frame_cycles = long(FRAME_LINES) * LINE_PERIOD;
        long t = cycle - offset;
        if (t < 0) continue;
        long f = t / frame_cycles;
        long within = t % frame_cycles;
        if (f >= scenario.frames) continue;
        FrameRun *run = runs[size_t(c) * scenario.frames + f];
        if (within == 0) {
            run->started = true;
            start_time[c] = run->start_time = uint32_t(1000 * (f + 1) + 7 * c + 1);
            queue.push_back({true, 0, c, 0, 0, run});
        }
        // row r complete 700 cycles into its line period
        if (within >= 700 && (within - 700) % LINE_PERIOD == 0) {
            int row = int((within - 700) / LINE_PERIOD);
            if (row < HEIGHT) {
                if (scenario.abort_camera == c && scenario.abort_frame == f &&
                    scenario.abort_row == row && !run->aborted) {
                    run->aborted = true;
                    end_time[c] = run->end_time = uint32_t(1000 * (f + 1) + 500 + c);
                    std::deque<Item> kept_items;
                    for (auto &item : queue)
                        if (item.frame != run) kept_items.push_back(item);
                    queue.swap(kept_items);
                    queue.push_front({true, 2, c, 0, 0, run});
                } else if (!run->aborted) {
                    if (row == HEIGHT - 1)
                        end_time[c] = run->end_time = uint32_t(1000 * (f + 1) + 600 + c);
                    camera_row_complete(run, row);
                }
            }
        }
    }
    max_queue = std::max(max_queue, long(queue.size()));

    // resets
    bool reset_now = scenario.reset_at >= 0 && cycle >= scenario.reset_at &&
                     cycle < scenario.reset_at + scenario.reset_length;
    if (reset_now && !in_reset) {
        for (auto *run : runs)
            if (run->started && !run->token_done) run->cut_by_reset = true;
        counter_since_reset[0] = counter_since_reset[1] = 0;
        live[0] = live[1] = nullptr;
        by_counter.clear();
        token_frame = nullptr;
        token_word = 0;
    }
    in_reset = reset_now;
    peer_reset = scenario.peer_reset_at >= 0 && cycle >= scenario.peer_reset_at &&
                 cycle < scenario.peer_reset_at + scenario.peer_reset_length;
    if (peer_reset)
        for (auto *run : runs)
            if (run->started && !run->token_done && !run->cut_by_reset) run->peer_cut = true;

    // bus defaults
    dut->reset_n = in_reset ? 0 : 1;
    dut->sample_valid = 0;
    dut->row_done = 0;
    dut->frame_event = 0;
    dut->sample_scale2 = 0;
    auto drive_bundle = [&](bool own) {
        dut->contrast_threshold = own ? scenario.contrast : scenario.other_contrast;
        dut->carry_limit = own ? scenario.carry_limit : scenario.other_carry_limit;
    };
    drive_bundle(bundle_swap < 0 || (cycle < bundle_swap ? bundle_own_before : !bundle_own_before));
    dut->frame_start_time = (uint64_t(start_time[1]) << 32) | start_time[0];
    dut->frame_end_time = (uint64_t(end_time[1]) << 32) | end_time[0];
    dut->job_peer_in_reset = peer_reset;

    // row_done comes in the cycle after the last sample of a row, alone
    if (row_done_pending) {
        dut->row_done = 1;
        dut->sample_camera = done_item.camera;
        dut->sample_octave = done_item.octave;
        dut->sample_y = done_item.row;
        row_done_pending = false;
        done_item.frame->release_cycle[done_item.octave][done_item.row] = cycle;
        return;
    }

    // A start is held at the head of the queue for BUNDLE_LEAD idle cycles,
    // so that the swap of its bundle can fall before it. The next swap waits
    // until the carry limit of this start has left the event delay.
    bool bundle_start_due = false;
    if (!scenario.bundle_offsets.empty() && !streaming && !queue.empty() && queue.front().event &&
        queue.front().type == 0) {
        if (bundle_announced < 0) {
            if (cycle < bundle_quiet_until) return;
            const FrameRun *run = queue.front().frame;
            int offset = scenario.bundle_offsets[size_t(run->camera * scenario.frames + run->number) %
                                                 scenario.bundle_offsets.size()];
            bundle_announced = cycle;
            bundle_swap = cycle + BUNDLE_LEAD + offset;
            bundle_own_before = offset > 1;
            bundle_quiet_until = cycle + BUNDLE_LEAD + 16;
            drive_bundle(bundle_own_before);
            return;
        }
        if (cycle < bundle_announced + BUNDLE_LEAD) return;
        bundle_announced = -1;
        bundle_start_due = true;
    }

    bool first_after_reset = scenario.reset_at >= 0 &&
                             cycle == scenario.reset_at + scenario.reset_length;
    if (!first_after_reset && !bundle_start_due && chance(random) < scenario.bubble) return;

    if (!streaming) {
        if (queue.empty()) return;
        Item item = queue.front();
        if (first_after_reset && item.event) return;
        queue.pop_front();
        if (item.event) {
            dut->frame_event = 1;
            dut->frame_event_type = item.type;
            dut->frame_event_camera = item.camera;
            if (item.type == 0) {
                item.frame->counter = counter_since_reset[item.camera]++;
                by_counter[{item.camera, item.frame->counter & 0xFFFF}] = item.frame;
                live[item.camera] = item.frame;
                if (bundle_start_due)
                    printf("%s: camera %d frame %d starts in cycle %ld, bundles swapped at %+ld\n",
                           scenario.name.c_str(), item.camera, item.frame->number, cycle, bundle_swap - cycle);
            } else {
                item.frame->ended = true;
            }
            return;
        }
        current = item;
        column = 0;
        streaming = true;
    }

    const Vectors *v = current.frame->vectors;
    int w = v->width[current.octave];
    auto &d = v->dog[current.octave][size_t(current.row) * w + column];
    dut->sample_valid = 1;
    dut->sample_camera = current.camera;
    dut->sample_octave = current.octave;
    dut->sample_x = column;
    dut->sample_y = current.row;
    uint64_t dog = 0;
    for (int l = 0; l < 4; l++) dog |= uint64_t(d[l] & 0x1FF) << (9 * l);
    dut->sample_dog = dog;
    if (++column == w) {
        streaming = false;
        row_done_pending = true;
        done_item = current;
    }

    if (scenario.reset_at >= 0 && cycle == scenario.reset_at + scenario.reset_length)
        CHECK(dut->sample_valid, "no sample in the first cycle after reset");
}

// ============================================================================
// Checks
// ============================================================================

static uint64_t bits(const uint32_t *word, int low, int width) {
    uint64_t value = 0;
    for (int i = 0; i < width; i++) value |= uint64_t((word[(low + i) / 32] >> ((low + i) % 32)) & 1) << i;
    return value;
}

static int sign9(uint64_t value) { return int(value & 0x100 ? int(value) - 512 : int(value)); }

static int local_camera(int global) {
    if (VARIANT == 0) return global >> 1;
    return 0;
}

static int global_camera(int local) { return VARIANT == 0 ? ENGINE + 2 * local : ENGINE; }

void Bench::check_candidate(uint64_t data) {
    int dog = sign9(data & 0x1FF);
    int y = int((data >> 9) & 0x3FF);
    int x = int((data >> 19) & 0x7FF);
    int polarity = int((data >> 30) & 1);
    int level = int((data >> 31) & 1) + 1;
    int octave = int((data >> 32) & 3);
    int camera = int((data >> 34) & 1);
    FrameRun *run = live[camera];
    CHECK(run != nullptr, "candidate of camera %d outside a frame (%d,%d,%d)", camera, octave, x, y);
    if (!run) return;
    const Vectors *v = run->vectors;
    size_t &seen = run->candidate_seen[octave];
    // expected candidates of this octave in raster order
    size_t found = 0;
    const Candidate *expected = nullptr;
    for (auto &c : v->candidates)
        if (c.octave == octave) {
            if (found == seen) {
                expected = &c;
                break;
            }
            found++;
        }
    CHECK(expected != nullptr, "extra candidate camera %d octave %d x %d y %d", camera, octave, x, y);
    if (!expected) return;
    CHECK(expected->x == x && expected->y == y && expected->level == level &&
              expected->value == dog && expected->polarity == polarity,
          "candidate %zu of octave %d: got (x %d y %d l %d D %d p %d) expected (x %d y %d l %d D %d p %d)",
          seen, octave, x, y, level, dog, polarity, expected->x, expected->y, expected->level,
          expected->value, expected->polarity);
    seen++;
}

void Bench::check_job(const uint32_t *word) {
    int type = int(bits(word, 70, 2));
    int camera_global = int(bits(word, 68, 2));
    int camera = local_camera(camera_global);

    if (token_frame) {
        CHECK(type == 2, "token word %d has type %d", token_word, type);
        CHECK(bits(word, 64, 6) == 0, "token word %d has nonzero reserved bits", token_word);
        token_frame->token[token_word] = bits(word, 0, 64);
        if (++token_word == 4) {
            token_frame->token_done = true;
            released_token_order.push_back(token_frame);
            token_frame = nullptr;
        }
        return;
    }

    if (type == 1) {
        long counter = long(bits(word, 32, 32));
        CHECK(camera_global == global_camera(camera), "token camera %d", camera_global);
        auto found = by_counter.find({camera, counter & 0xFFFF});
        CHECK(found != by_counter.end(), "token for unknown frame camera %d counter %ld", camera, counter);
        if (found == by_counter.end()) return;
        FrameRun *run = found->second;
        CHECK(!run->token_done, "second token for camera %d frame %ld", camera, counter);
        CHECK(bits(word, 16, 16) == 0 && bits(word, 64, 4) == 0, "token word 0 has nonzero reserved bits");

        // No job of a later frame of the camera may go out ahead of the token
        long later = 0;
        for (auto *other : runs)
            if (other->camera == camera && other->number > run->number) later += other->jobs_taken;
        CHECK(later == 0, "token of camera %d frame %ld behind %ld jobs of a later frame", camera, counter, later);
        run->issued = issued[camera] & 0xFFFF;
        if (later) tokens_passed_by_later_jobs++;
        later_jobs_ahead += later;
        token_frame = run;
        token_frame->token[0] = bits(word, 0, 64);
        token_word = 1;
        return;
    }

    CHECK(type == 0, "job word of type %d", type);
    issued[camera]++;
    int octave = int(bits(word, 66, 2));
    int level = int(bits(word, 65, 1)) + 1;
    int polarity = int(bits(word, 64, 1));
    int x = int(bits(word, 53, 11));
    int y = int(bits(word, 43, 10));
    int dog = sign9(bits(word, 34, 9));
    int index = int(bits(word, 23, 11));
    long frame = long(bits(word, 7, 16));
    CHECK(bits(word, 0, 7) == 0, "job reserved bits");
    CHECK(camera_global == global_camera(camera), "job camera %d", camera_global);
    auto found = by_counter.find({camera, frame});
    CHECK(found != by_counter.end(), "job for unknown frame camera %d frame %ld", camera, frame);
    if (found == by_counter.end()) return;
    FrameRun *run = found->second;
    CHECK(!run->token_done, "job after the token of camera %d frame %ld", camera, frame);
    run->jobs_taken++;
    const Vectors *v = run->vectors;
    CHECK(index >= 0 && index < int(v->kept.size()), "job index %d out of range", index);
    if (index < 0 || index >= int(v->kept.size())) return;
    const Kept &k = v->kept[size_t(index)];
    CHECK(k.octave == octave && k.level == level && k.x == x && k.y == y && k.value == dog &&
              k.polarity == polarity,
          "job %d of camera %d: got (o %d l %d x %d y %d D %d p %d) expected (o %d l %d x %d y %d D %d p %d)",
          index, camera, octave, level, x, y, dog, polarity, k.octave, k.level, k.x, k.y, k.value,
          k.polarity);
    CHECK(run->jobs.insert(index).second, "job %d of camera %d twice", index, camera);
    long row_cycle = run->release_cycle[octave][y + 12];
    CHECK(row_cycle >= 0, "job %d released before row %d of octave %d was sent", index, y + 12, octave);
    if (row_cycle >= 0) {
        long lateness = cycle - row_cycle;
        if (scenario.ready_mode == 0 && scenario.peer_reset_at < 0) {
            max_lateness = std::max(max_lateness, lateness);
            // a keypoint selected before its release row leaves within a few sweeps
            CHECK(lateness <= LATENESS_BOUND, "job %d of camera %d left %ld cycles after its row",
                  index, camera, lateness);
        }
    }
    released++;
}

void Bench::observe() {
    if (dut->candidate_valid) check_candidate(dut->candidate_data);
    if (dut->job_valid && dut->job_ready) check_job(dut->job_data.data());
    if (!in_reset) {
        max_occupancy = std::max(max_occupancy, long(dut->table_occupancy));
        if (scenario.check_occupancy)
            CHECK(dut->table_occupancy <= OCCUPANCY_BOUND, "holding table holds %d keypoints",
                  int(dut->table_occupancy));
    }
}

void Bench::finish() {
    int complete = 0;
    for (auto *run : runs) {
        const Vectors *v = run->vectors;
        if (run->cut_by_reset) continue;
        if (!run->started) continue;
        CHECK(run->token_done, "no token for camera %d frame %d", run->camera, run->number);
        if (!run->token_done) continue;
        uint64_t *t = run->token;
        long counter = long(t[0] >> 32);
        int flags = int(t[0] & 0xFFFF);
        int candidates = int(t[1] >> 48), kept = int((t[1] >> 32) & 0xFFFF);
        int dropped = int((t[1] >> 16) & 0xFFFF), overflow = int(t[1] & 0xFFFF);
        uint32_t start = uint32_t(t[2] >> 32), end = uint32_t(t[2]);
        int lost = int(t[3] >> 48);
        CHECK(counter == run->counter, "token counter %ld expected %ld", counter, run->counter);
        CHECK(start == run->start_time && end == run->end_time, "token times %u %u expected %u %u",
              start, end, run->start_time, run->end_time);
        CHECK((t[3] & 0xFFFFFFFFull) == 0, "token reserved bits");
        CHECK(long((t[3] >> 32) & 0xFFFF) == run->issued, "camera %d frame %d issued %ld expected %ld",
              run->camera, run->number, long((t[3] >> 32) & 0xFFFF), run->issued);
        int released_jobs = int(run->jobs.size());
        CHECK(lost == kept - released_jobs, "camera %d frame %d lost %d but kept %d released %d",
              run->camera, run->number, lost, kept, released_jobs);
        if (!run->aborted && !run->peer_cut) {
            complete++;
            CHECK(flags == 0, "camera %d frame %d flags 0x%x", run->camera, run->number, flags);
            CHECK(candidates == std::min(v->total_candidates, 65535L) && kept == int(v->kept.size()) &&
                      dropped == std::min(v->total_dropped, 65535L) && overflow == v->total_overflow,
                  "camera %d frame %d counts c %d k %d d %d o %d expected c %ld k %zu d %ld o %ld",
                  run->camera, run->number, candidates, kept, dropped, overflow, v->total_candidates,
                  v->kept.size(), v->total_dropped, v->total_overflow);
            CHECK(released_jobs == int(v->kept.size()), "camera %d frame %d released %d of %zu",
                  run->camera, run->number, released_jobs, v->kept.size());
            for (int o = 0; o < 3; o++) {
                size_t expected = 0;
                for (auto &c : v->candidates) expected += c.octave == o;
                CHECK(run->candidate_seen[o] == expected, "camera %d frame %d octave %d candidates %zu of %zu",
                      run->camera, run->number, o, run->candidate_seen[o], expected);
            }
        } else if (run->aborted) {
            CHECK(flags == 0x10 || flags == 0x30, "aborted frame flags 0x%x", flags);
            // kept must end on an interval boundary of the model's selection
            long sum = 0;
            bool boundary = kept == 0;
            for (auto &i : v->intervals) {
                sum += i.kept;
                if (sum == kept) boundary = true;
            }
            CHECK(boundary, "aborted frame kept %d is not a selection boundary", kept);
            CHECK(dropped == candidates - kept, "aborted frame dropped %d candidates %d kept %d", dropped,
                  candidates, kept);
            long seen = 0;
            for (int o = 0; o < 3; o++) seen += long(run->candidate_seen[o]);
            CHECK(candidates == seen, "aborted frame candidates %d seen %ld", candidates, seen);
            for (int index : run->jobs) CHECK(index < kept, "aborted frame job %d beyond kept %d", index, kept);
        } else {
            CHECK(flags == 0x20, "frame cut by a peer reset flags 0x%x", flags);
            CHECK(candidates == std::min(v->total_candidates, 65535L) && kept == int(v->kept.size()) &&
                      dropped == std::min(v->total_dropped, 65535L) && overflow == v->total_overflow,
                  "peer-cut camera %d frame %d counts c %d k %d d %d o %d", run->camera, run->number,
                  candidates, kept, dropped, overflow);
        }
    }
    CHECK(token_frame == nullptr, "token cut short");

    // frame status holds the counts of each camera's last token
    for (int c = 0; c < CAMERAS; c++) {
        const FrameRun *last_run = nullptr;
        for (auto *run : released_token_order)
            if (run->camera == c) last_run = run;
        if (!last_run) continue;
        const uint32_t *status = dut->frame_status.data();
        uint64_t frame = bits(status, 96 * c + 80, 16);
        uint64_t counts = bits(status, 96 * c + 16, 64);
        uint64_t lost = bits(status, 96 * c, 16);
        CHECK(frame == ((last_run->token[0] >> 32) & 0xFFFF) && counts == last_run->token[1] &&
                  lost == (last_run->token[3] >> 48),
              "frame status of camera %d does not match its last token", c);
    }
    printf("%s: %ld cycles, %ld jobs, %d complete frames, max queue %ld rows, max table %ld, max lateness %ld\n",
           scenario.name.c_str(), cycle, released, complete, max_queue, max_occupancy, max_lateness);
    printf("%s: issued %ld and %ld jobs, %ld tokens behind %ld jobs of a later frame\n", scenario.name.c_str(),
           issued[0], issued[1], tokens_passed_by_later_jobs, later_jobs_ahead);
}

// ============================================================================
// Run
// ============================================================================

void Bench::run() {
    std::uniform_real_distribution<double> chance(0.0, 1.0);
    long frame_cycles = long(FRAME_LINES) * LINE_PERIOD;
    long last = 500 + scenario.camera_offset + frame_cycles * scenario.frames + 40000;
    bool ready = true;
    long ready_until = 0;

    dut->clock = 0;
    dut->reset_n = 0;
    dut->job_ready = 1;
    dut->eval();
    for (int i = 0; i < 4; i++) {
        dut->clock = 1;
        dut->eval();
        dut->clock = 0;
        dut->eval();
    }

    // After the last frame job_ready stays high until every token is out.
    auto all_tokens = [&]() {
        for (auto *run : runs)
            if (run->started && !run->cut_by_reset && !run->token_done) return false;
        return true;
    };
    long drain_limit = last + 400000;
    for (cycle = 0; cycle < last || (cycle < drain_limit && !all_tokens()); cycle++) {
        drive();

        // job_ready patterns
        switch (scenario.ready_mode) {
        case 1:
            ready = chance(random) < 0.6;
            break;
        case 2:
            if (cycle >= ready_until) {
                ready = !ready;
                ready_until = cycle + (ready ? 20000 + long(random() % 30000) : 30000 + long(random() % 60000));
            }
            break;
        case 3:
            ready = cycle < scenario.hold_from || cycle >= scenario.hold_until;
            break;
        default:
            ready = true;
        }
        if (cycle >= last) ready = true;
        dut->job_ready = (ready && !peer_reset) ? 1 : 0;

        dut->clock = 0;
        dut->eval();
        if (!in_reset) observe();
        dut->clock = 1;
        dut->eval();
    }
    finish();
}

// ============================================================================
// Main
// ============================================================================

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 4) {
        fprintf(stderr, "usage: %s SCENARIO DIRECTORY STEM [STEM1]\n", argv[0]);
        return 2;
    }
    std::string name = argv[1];
    std::string directory = argv[2];
    Vectors first = load_vectors(directory, argv[3]);
    Vectors second = argc > 4 ? load_vectors(directory, argv[4]) : first;
    if (first.height[0] != HEIGHT || (VARIANT == 0 && second.height[0] != HEIGHT)) {
        fprintf(stderr, "error: vectors are %d rows high, the testbench was built for %d\n",
                first.height[0], HEIGHT);
        return 2;
    }

    std::vector<Scenario> list;
    Scenario base;
    base.name = name;
    if (name == "plain") {
        base.frames = 2;
        list.push_back(base);
    } else if (name.compare(0, 5, "carry") == 0 && name.size() > 5 && name.size() <= 8 &&
               name.find_first_not_of("0123456789", 5) == std::string::npos &&
               std::stoi(name.substr(5)) <= 255) {
        base.frames = 2;
        base.carry_limit = std::stoi(name.substr(5));
        list.push_back(base);
    } else if (name == "stall") {
        base.frames = 2;
        base.ready_mode = 2;
        base.check_occupancy = false;
        base.seed = 7;
        list.push_back(base);
    } else if (name == "end-stall") {
        // The job FIFO is full from the last rows of frame 0 until frame 1
        // has keypoints to release, so both frames leave the table together
        long frame_cycles = long(FRAME_LINES) * LINE_PERIOD;
        base.frames = 2;
        base.ready_mode = 3;
        base.hold_from = 500 + long(HEIGHT - 24) * LINE_PERIOD;
        base.hold_until = 500 + frame_cycles + long(HEIGHT / 2) * LINE_PERIOD;
        base.check_occupancy = false;
        list.push_back(base);
    } else if (name == "random-ready") {
        base.frames = 2;
        base.ready_mode = 1;
        base.bubble = 0.10;
        base.seed = 3;
        list.push_back(base);
    } else if (name == "abort") {
        base.frames = 2;
        base.abort_camera = CAMERAS - 1;
        base.abort_frame = 0;
        base.abort_row = HEIGHT * 2 / 3;
        list.push_back(base);
    } else if (name == "reset") {
        base.frames = 3;
        long frame_cycles = long(FRAME_LINES) * LINE_PERIOD;
        base.reset_at = 500 + frame_cycles / 2 + 33;
        list.push_back(base);
    } else if (name == "bundle") {
        base.frames = 3;
        base.bundle_offsets = {1, -1, 13, 0, 2, 14};
        list.push_back(base);
    } else if (name == "peer-reset") {
        base.frames = 2;
        long frame_cycles = long(FRAME_LINES) * LINE_PERIOD;
        base.peer_reset_at = 500 + frame_cycles * 3 / 4;
        base.check_occupancy = false;
        list.push_back(base);
    } else {
        fprintf(stderr, "error: unknown scenario %s\n", name.c_str());
        return 2;
    }

    for (auto &s : list) {
        Bench bench(s, {&first, &second});
        bench.run();
    }
    printf("%ld passed, %ld failed\n", checks - failures, failures);
    return failures ? 1 : 0;
}
