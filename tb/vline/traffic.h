// ===========================================================================
// traffic.h : sent frames, payload queue and framer model
// ===========================================================================
#ifndef VLINE_TRAFFIC_H
#define VLINE_TRAFFIC_H

#include <cstdint>
#include <deque>
#include <functional>
#include <random>
#include <vector>

#include "bench.h"
#include "encapsulator.h"
#include "line_format.h"

namespace vline {

// ---------------------------------------------------------------------------
// Frames and their fate
// ---------------------------------------------------------------------------
enum class Fault { none, crc, length_low, length_high, length_zero };

struct SentFrame {
    uint32_t             serial   = 0;
    int                  flow     = 0;
    int                  length   = 0;
    int                  sequence = 0;
    bool                 errored  = false;
    int                  stamp    = 0;
    Fault                fault    = Fault::none;
    uint64_t             header   = 0;
    std::vector<uint8_t> bytes;
    std::vector<uint64_t> words;

    // Deadline D granted with the frame, low 24 bits
    uint32_t deadline = 0;

    // Source line word of the first header bit and of the last data bit,
    // and the line frame and payload word of the header
    int64_t first_line_word = -1;
    int64_t last_line_word  = -1;
    int64_t header_frame    = -1;
    int     header_word     = -1;
};

// ---------------------------------------------------------------------------
// Header word and stamp
// ---------------------------------------------------------------------------
constexpr int      kSequenceMask = 0xFFF;
constexpr int      kStampLimit   = 32764;
constexpr int      kStampOutside = 0x2000;
constexpr uint32_t kTimeMask     = (1u << 18) - 1;

// eg_free of four ports with every 13-bit field at its maximum
constexpr uint64_t kPlentyFree   = (uint64_t(1) << 52) - 1;

// Header of the datasheet layout, CRC-16 over bits 63 to 16
uint64_t header_word(int flow, int length, int sequence, bool errored, int stamp);

// Stamp code from D and Ts, both taken as their low 24 bits
int stamp_code(uint32_t deadline, uint32_t departure);

// Signed value of a 14-bit stamp code
int stamp_value(int code);

// Received line time of payload word w in line frame n, modulo 2^18
uint32_t received_time(int64_t frame, int word);

// Frame bytes: the serial in bytes 0 to 3, the rest random
class FrameFactory {
public:
    explicit FrameFactory(uint64_t seed) : random_(seed), sequence_(1024, 0) {}

    SentFrame& make(int flow, int length, bool errored, Fault fault = Fault::none, int stamp = 0);
    // Next sequence number of a flow, to plant gaps and repeats
    void set_sequence(int flow, int value) { sequence_[size_t(flow)] = value & kSequenceMask; }
    int  sequence(int flow) const { return sequence_[size_t(flow)]; }

    SentFrame&       frame(uint32_t serial) { return frames_[serial]; }
    size_t           count() const { return frames_.size(); }
    std::mt19937_64& random() { return random_; }

private:
    std::mt19937_64        random_;
    std::deque<SentFrame>  frames_;
    std::vector<int>       sequence_;
};

// Frame lengths weighted towards the ends of 64 to 1,522, and test flows
int random_length(std::mt19937_64& random);
int random_flow(std::mt19937_64& random);

// ---------------------------------------------------------------------------
// Payload of the line, 310 words per line frame
// ---------------------------------------------------------------------------
struct PayloadFrame {
    uint64_t words[mapper::kPayloadWords];
    bool     boundary[mapper::kPayloadWords];
    int      fho = 0;
};

class PayloadQueue {
public:
    explicit PayloadQueue(FrameFactory& factory) : factory_(factory) {}

    void   push(SentFrame& frame);
    void   push_idle(int words);
    // Drops every frame not yet started; one already on the line is finished
    void   clear();
    // Data words of a frame whose header was never queued
    void   push_tail(int words, std::mt19937_64& random);
    size_t size() const { return entries_.size(); }

    // Next line frame's payload; frame_index places the frames on the line
    PayloadFrame take(int64_t frame_index);

private:
    struct Entry {
        uint64_t word;
        bool     boundary;
        int64_t  first;   // serial when this is a header, else -1
        int64_t  last;    // serial when this is the last data word, else -1
    };

    FrameFactory&     factory_;
    std::deque<Entry> entries_;
};

// ---------------------------------------------------------------------------
// Framer model on the receive pins
// ---------------------------------------------------------------------------
class LineSource : public LaneBits {
public:
    LineSource(Bench& bench, PayloadQueue& queue);

    int  bit(int lane, int64_t edge) override;
    void presented(int64_t edge, uint8_t value) override;

    // Lane delay in bit periods from the next edge on
    void set_delay(int lane, int bits);
    int  delay(int lane) const { return delay_now_[size_t(lane)]; }
    // Drops (negative) or repeats (positive) bits on one lane from the next edge
    void slip(int lane, int bits) { set_delay(lane, delay_now_[size_t(lane)] + bits); }

    // Zeros from the next edge, or a new stream starting at a line frame
    // boundary at the given edge (optionally part-way into that frame)
    void silence();
    void restart(int64_t edge, int start_word = 0);

    // Called before each line frame is built, to queue traffic
    std::function<void(int64_t frame_index)> before_frame;
    // Called after each line frame is built, to corrupt it
    std::function<void(int64_t frame_index, mapper::LineFrame& frame)> mutate;
    bool rdi = false;

    // Line frames sent and the time of their first bit
    std::vector<mapper::LineFrame> frames;
    std::vector<int64_t> frame_time;
    int64_t time_of_word(int64_t line_word) const;
    // Undelayed framer edge that carries bit 0 of a source line word
    int64_t edge_of_word(int64_t line_word) const;
    // FAW patterns on any lane, away from the line frame starts, in the
    // bits presented for edges from to to
    int false_faws(int64_t from, int64_t to);

    // Reference deframer fed with the pin bits
    mapper::LineDeframer* deframer = nullptr;

private:
    struct Segment {
        int64_t edge;        // first undelayed bit index of the segment
        int64_t word;        // source line word at that edge, -1 for silence
    };
    struct Delay {
        int64_t edge;
        int     bits;
    };

    uint32_t word(int64_t index);
    int      delay_at(int lane, int64_t edge) const;
    bool     frame_start_at(int64_t position) const;

    Bench&               bench_;
    PayloadQueue&        queue_;
    mapper::LineFramer   framer_;
    std::vector<uint32_t> words_;
    std::vector<Segment> segments_;
    std::vector<Delay>   delays_[5];
    int                  delay_now_[5] = {0, 0, 0, 0, 0};
    uint32_t             pin_word_ = 0;
};

}  // namespace vline

#endif
