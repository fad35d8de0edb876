// ===========================================================================
// encapsulator.h : header word, CRC-16 and frame words
// ===========================================================================
#ifndef MAPPER_MODEL_ENCAPSULATOR_H
#define MAPPER_MODEL_ENCAPSULATOR_H

#include <cstddef>
#include <cstdint>
#include <vector>

namespace mapper {

struct Header {
    int  flow     = 0;
    int  length   = 0;
    int  sequence = 0;
    bool errored  = false;
    int  stamp    = 0;
};

constexpr int kSequenceMask    = 0xFFF;
constexpr int kStampBits       = 14;
constexpr int kStampOutOfRange = -(1 << (kStampBits - 1));
constexpr int kStampRange      = 32764;

// Stamp of a header formed for departure Ts towards deadline D, both in core
// cycles: floor((D - Ts) / 4) of the low 24 bits of the difference read as
// signed, or the out-of-range code beyond +/-32,764 cycles
int stamp_code(uint64_t deadline, uint64_t departure);

// Core cycle of the line word carrying the first bit of payload word w, for
// a line frame whose word 0 the transmitter formed at frame_start
uint64_t header_departure(uint64_t frame_start, int payload_word);

// CRC-16 over header bits [63:16], bit 63 first
uint16_t header_crc(uint64_t word);

uint64_t make_header(const Header& header);

enum class HeaderCheck { good, crc, length };

// Good CRC, then a length of 64 to 1,522
HeaderCheck check_header(uint64_t word, Header* header);
bool parse_header(uint64_t word, Header* header);

// Little-endian packing, last word padded with zero bytes
std::vector<uint64_t> pack_words(const std::vector<uint8_t>& bytes);
std::vector<uint8_t>  unpack_bytes(const std::vector<uint64_t>& words, int length);

class Encapsulator {
public:
    Encapsulator();

    // Header and data words of one frame, advancing the flow's sequence
    std::vector<uint64_t> encapsulate(int flow, const std::vector<uint8_t>& bytes,
                                      bool errored, int stamp = 0);
    Header next_header(int flow, int length, bool errored, int stamp = 0);

    int sequence(int flow) const { return sequence_[flow]; }

private:
    std::vector<int> sequence_;
};

}  // namespace mapper

#endif
