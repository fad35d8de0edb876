// ===========================================================================
// line_format.h : line frame, overhead, gearbox and deframer
// ===========================================================================
#ifndef MAPPER_MODEL_LINE_FORMAT_H
#define MAPPER_MODEL_LINE_FORMAT_H

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace mapper {

constexpr int      kLanes          = 5;
constexpr int      kLineFrameWords = 1000;
constexpr int      kOverheadWords  = 8;
constexpr int      kPayloadWords   = 310;
constexpr int      kLaneFrameBits  = 4 * kLineFrameWords;
constexpr uint32_t kAlignmentWord  = 0xF628;

using LineFrame = std::array<uint32_t, kLineFrameWords>;

struct Overhead {
    int     lane        = 0;
    bool    rdi         = false;
    uint8_t parity      = 0;
    int     common      = 0;
};

uint32_t overhead_word(const Overhead& overhead);
Overhead read_overhead(uint32_t word);
uint32_t lane_overhead(const LineFrame& frame, int lane);

// Nibble carried by each lane in overhead bits [31:28]
int common_nibble(int lane, int frame_count, int first_header);

// Even parity of a lane over one line frame, bit j over positions p = j mod 8
uint8_t lane_parity(const LineFrame& frame, int lane);

// Line word in which payload word w is first needed, and the reverse
int  payload_start_word(int payload_word);
bool payload_taken(int line_word);

// 64 to 20-bit gearbox for line words 8 to 999, and its inverse
void gearbox_out(const uint64_t* payload, LineFrame& frame);
void gearbox_in(const LineFrame& frame, uint64_t* payload);

class LineFramer {
public:
    // One line frame from 310 payload words and their boundary flags
    LineFrame build(const uint64_t* payload, const bool* boundary, bool rdi);

    int frame_count() const { return frame_count_; }

private:
    int     frame_count_ = 0;
    uint8_t parity_[kLanes] = {0, 0, 0, 0, 0};
};

struct PayloadWord {
    uint64_t word         = 0;
    bool     frame_start  = false;
    int      first_header = 0;
};

class LineDeframer {
public:
    LineDeframer();

    // One 20-bit line word per core cycle, in wire order
    void push(uint32_t line_word);

    // Payload words delivered since the last call
    std::vector<PayloadWord> take();

    bool in_frame() const { return state_ == State::in_frame; }

    long parity_errors[kLanes] = {0, 0, 0, 0, 0};
    long out_of_frame_events   = 0;
    long in_frame_events       = 0;
    long frames                = 0;
    bool remote_defect         = false;
    int  frame_count           = -1;

private:
    enum class State { hunting, in_frame };
    enum class LaneState { hunting, candidate, aligned };

    bool  bit(int lane, uint64_t position) const;
    bool  pattern_at(int lane, uint64_t position) const;
    void  hunt(int lane);
    void  deliver_frames();
    void  trim();

    State                          state_ = State::hunting;
    std::array<std::vector<uint8_t>, kLanes> bits_;
    uint64_t                       base_ = 0;
    uint64_t                       end_ = 0;
    std::array<LaneState, kLanes>  lane_state_;
    std::array<uint64_t, kLanes>   lane_start_;
    std::array<uint64_t, kLanes>   search_from_;
    std::array<int, kLanes>        expected_parity_;
    bool                           have_parity_ = false;
    int                            errored_frames_ = 0;
    std::vector<PayloadWord>       output_;
};

}  // namespace mapper

#endif
