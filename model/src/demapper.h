// ===========================================================================
// demapper.h : delineation, header checks and drop output
// ===========================================================================
#ifndef MAPPER_MODEL_DEMAPPER_H
#define MAPPER_MODEL_DEMAPPER_H

#include <cstddef>
#include <cstdint>
#include <vector>

#include "encapsulator.h"
#include "line_format.h"

namespace mapper {

struct DropFrame {
    int                  port     = 0;
    int                  flow     = 0;
    int                  sequence = 0;
    int                  length   = 0;
    bool                 errored  = false;
    int                  stamp    = 0;
    std::vector<uint8_t> bytes;

    // Header position: line frame n since in-frame and payload word w, its
    // received time Tr, and what the egress port is given with eg_first
    uint64_t             line_frame  = 0;
    int                  header_word = 0;
    uint32_t             received    = 0;
    bool                 hold        = false;
    bool                 barrier     = false;
    bool                 stamp_ok    = true;
    uint32_t             playout     = 0;
};

class Demapper {
public:
    Demapper();

    void set_route(int flow, bool enable, int port, bool hold = false);
    void set_hold_delay(int cycles) { hold_delay_ = cycles; }

    // One payload word from the deframer, squelched while line_ok is low
    void push(const PayloadWord& word, bool line_ok);

    std::vector<DropFrame> take();

    long received        = 0;
    long header_errors   = 0;
    long length_errors   = 0;
    long sequence_errors = 0;
    long idle_words      = 0;
    long disabled_frames = 0;
    long cut_frames      = 0;
    long delivered       = 0;
    long stamp_range_errors = 0;

private:
    enum class State { hunting, skipping, boundary, body };

    struct Route {
        bool enable = false;
        int  port   = 0;
        bool hold   = false;
    };

    void boundary_word(uint64_t word);

    std::vector<Route>     routes_;
    std::vector<int>       expected_;
    // Changed by each complete frame of an enabled flow. This class has no
    // egress buffer, so a frame that a full buffer would refuse still counts
    // as written here; the card's far end applies that refusal too.
    std::vector<bool>      previous_clear_;
    int                    hold_delay_ = 6500;
    uint64_t               line_frame_ = 0;
    bool                   counting_ = false;
    int                    header_word_ = 0;
    uint64_t               header_frame_ = 0;
    bool                   header_hold_ = false;
    bool                   header_barrier_ = false;
    State                  state_ = State::hunting;
    int                    position_ = 0;
    int                    first_header_ = 0;
    Header                 header_;
    int                    remaining_ = 0;
    std::vector<uint64_t>  body_;
    std::vector<DropFrame> output_;
};

// Drop-direction bytes of one frame: the FCS is inverted when errored.
std::vector<uint8_t> drop_bytes(const std::vector<uint8_t>& frame, bool errored);

}  // namespace mapper

#endif
