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
    int  stamp    = 0;  // 14-bit code as sent, 0x2000 out of range
};

// CRC-16 over header bits [63:16], bit 63 first
uint16_t header_crc(uint64_t word);

uint64_t make_header(const Header& header);

enum class HeaderCheck { good, crc, length };

// Good CRC, then a length of 64 to 1,522; reserved bits are not checked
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
                                      bool errored);
    Header next_header(int flow, int length, bool errored);

    int sequence(int flow) const { return sequence_[flow]; }

private:
    std::vector<int> sequence_;
};

}  // namespace mapper

#endif
