// ===========================================================================
// encapsulator.cpp : header word, CRC-16 and frame words
// ===========================================================================
#include "encapsulator.h"

#include "line_format.h"
#include "rates.h"

namespace mapper {

int stamp_code(uint64_t deadline, uint64_t departure)
{
    const uint32_t low = uint32_t(deadline - departure) & 0xFFFFFF;
    const int32_t difference = int32_t(low << 8) >> 8;
    if (difference < -kStampRange || difference > kStampRange)
        return kStampOutOfRange;
#ifdef PLANT_ERROR_STAMP
    return difference / 4;
#else
    return difference >> 2;
#endif
}

uint64_t header_departure(uint64_t frame_start, int payload_word)
{
    return frame_start + uint64_t(payload_start_word(payload_word));
}

uint16_t header_crc(uint64_t word)
{
#ifdef PLANT_ERROR_CRC
    uint16_t crc = 0x0000;
#else
    uint16_t crc = 0xFFFF;
#endif
    for (int bit = 63; bit >= 16; --bit) {
        const unsigned input = unsigned(word >> bit) & 1u;
        const unsigned feedback = ((crc >> 15) & 1u) ^ input;
        crc = uint16_t(crc << 1);
        if (feedback)
            crc ^= 0x1021;
    }
    return crc;
}

uint64_t make_header(const Header& header)
{
    uint64_t word = 0;
    word |= uint64_t(header.flow & 0x3FF) << 16;
    word |= uint64_t(header.length & 0x7FF) << 26;
    word |= uint64_t(header.sequence & kSequenceMask) << 37;
    word |= uint64_t(header.errored ? 1 : 0) << 49;
    word |= uint64_t(header.stamp & ((1 << kStampBits) - 1)) << 50;
    return word | header_crc(word);
}

bool parse_header(uint64_t word, Header* header)
{
    return check_header(word, header) == HeaderCheck::good;
}

HeaderCheck check_header(uint64_t word, Header* header)
{
    if (header_crc(word) != uint16_t(word))
        return HeaderCheck::crc;

    Header fields;
    fields.flow = int((word >> 16) & 0x3FF);
    fields.length = int((word >> 26) & 0x7FF);
    fields.sequence = int((word >> 37) & kSequenceMask);
    fields.errored = ((word >> 49) & 1) != 0;
    fields.stamp = int(int64_t(word) >> 50);
    if (fields.length < kMinLength || fields.length > kMaxLength)
        return HeaderCheck::length;
    if (header)
        *header = fields;
    return HeaderCheck::good;
}

std::vector<uint64_t> pack_words(const std::vector<uint8_t>& bytes)
{
    std::vector<uint64_t> words((bytes.size() + 7) / 8, 0);
    for (size_t index = 0; index < bytes.size(); ++index)
        words[index / 8] |= uint64_t(bytes[index]) << (8 * (index % 8));
    return words;
}

std::vector<uint8_t> unpack_bytes(const std::vector<uint64_t>& words, int length)
{
    std::vector<uint8_t> bytes(size_t(length), 0);
    for (int index = 0; index < length && size_t(index / 8) < words.size(); ++index)
        bytes[size_t(index)] = uint8_t(words[size_t(index / 8)] >> (8 * (index % 8)));
    return bytes;
}

Encapsulator::Encapsulator() : sequence_(kFlows, 0) {}

Header Encapsulator::next_header(int flow, int length, bool errored, int stamp)
{
    Header header;
    header.flow = flow;
    header.length = length;
    header.sequence = sequence_[flow];
    header.errored = errored;
    header.stamp = stamp;
    sequence_[flow] = (sequence_[flow] + 1) & kSequenceMask;
    return header;
}

std::vector<uint64_t> Encapsulator::encapsulate(int flow, const std::vector<uint8_t>& bytes,
                                                bool errored, int stamp)
{
    std::vector<uint64_t> words;
    words.push_back(make_header(next_header(flow, int(bytes.size()), errored, stamp)));
    for (uint64_t word : pack_words(bytes))
        words.push_back(word);
    return words;
}

}  // namespace mapper
