// ===========================================================================
// ethernet.cpp : FCS, test frame contents and receive checks
// ===========================================================================
#include "ethernet.h"

namespace mapper {

uint32_t ethernet_crc(const uint8_t* bytes, size_t count)
{
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t index = 0; index < count; ++index) {
        crc ^= bytes[index];
        for (int bit = 0; bit < 8; ++bit)
            crc = (crc >> 1) ^ ((crc & 1u) ? 0xEDB88320u : 0u);
    }
    return ~crc;
}

void append_fcs(std::vector<uint8_t>& bytes)
{
    const uint32_t crc = ethernet_crc(bytes.data(), bytes.size());
    for (int index = 0; index < 4; ++index)
        bytes.push_back(uint8_t(crc >> (8 * index)));
}

bool fcs_good(const std::vector<uint8_t>& frame)
{
    if (frame.size() < 4)
        return false;
    const uint32_t crc = ethernet_crc(frame.data(), frame.size() - 4);
    const size_t tail = frame.size() - 4;
    for (int index = 0; index < 4; ++index)
        if (frame[tail + size_t(index)] != uint8_t(crc >> (8 * index)))
            return false;
    return true;
}

std::vector<uint8_t> build_frame(const FrameContent& content)
{
    std::vector<uint8_t> bytes;

    // Addresses
    const uint8_t destination[6] = {0x02, 0x00, 0x5E, 0x10, 0x00, uint8_t(content.source_port)};
    const uint8_t source[6] = {0x02, 0x00, 0x5E, 0x20, uint8_t(content.seed >> 8),
                               uint8_t(content.seed)};
    bytes.insert(bytes.end(), destination, destination + 6);
    bytes.insert(bytes.end(), source, source + 6);

    // Tag and EtherType
    if (content.tagged) {
        bytes.push_back(0x81);
        bytes.push_back(0x00);
        bytes.push_back(uint8_t((content.vid >> 8) & 0x0F));
        bytes.push_back(uint8_t(content.vid));
    }
    if (content.ip) {
        bytes.push_back(0x08);
        bytes.push_back(0x00);
        bytes.push_back(0x45);
        bytes.push_back(uint8_t(content.dscp << 2));
    } else {
        bytes.push_back(0x88);
        bytes.push_back(0xB5);
    }

    // Filler from a 32-bit xorshift on the seed
    uint32_t state = content.seed * 2654435761u + 0x9E3779B9u;
    if (state == 0)
        state = 1;
    const size_t body = content.length >= 4 ? size_t(content.length - 4) : 0;
    while (bytes.size() < body) {
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        bytes.push_back(uint8_t(state >> 7));
    }
    bytes.resize(body);
    append_fcs(bytes);
    return bytes;
}

}  // namespace mapper
