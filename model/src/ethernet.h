// ===========================================================================
// ethernet.h : FCS, test frame contents and receive checks
// ===========================================================================
#ifndef MAPPER_MODEL_ETHERNET_H
#define MAPPER_MODEL_ETHERNET_H

#include <cstddef>
#include <cstdint>
#include <vector>

namespace mapper {

uint32_t ethernet_crc(const uint8_t* bytes, size_t count);

// Appends the FCS, least significant byte first
void append_fcs(std::vector<uint8_t>& bytes);
bool fcs_good(const std::vector<uint8_t>& frame);

struct FrameContent {
    int      length = 64;
    bool     tagged = false;
    int      vid    = 0;
    bool     ip     = true;
    int      dscp   = 0;
    uint32_t seed   = 1;
    int      source_port = 0;
};

// A frame of exactly content.length bytes from DA to FCS with a good FCS
std::vector<uint8_t> build_frame(const FrameContent& content);

}  // namespace mapper

#endif
