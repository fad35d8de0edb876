// ===========================================================================
// traffic.h : traffic case file reader
// ===========================================================================
#ifndef MAPPER_MODEL_TRAFFIC_H
#define MAPPER_MODEL_TRAFFIC_H

#include <cstddef>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

#include "card.h"

namespace mapper {

// One line of a case file that the card model does not interpret
struct ExtraLine {
    int                                line = 0;
    std::string                        keyword;
    std::vector<std::string>           words;
    std::map<std::string, std::string> options;
};

struct TrafficCase {
    CardTiming              timing;
    std::vector<HostInput>  hosts;
    std::vector<FrameInput> frames;
    uint64_t                end = 0;
    std::vector<ExtraLine>  extra;
};

// Throws std::runtime_error naming the file and line on any fault.
// Keywords in harness_keywords are kept in extra instead of rejected.
TrafficCase read_traffic(const std::string& path,
                         const std::vector<std::string>& harness_keywords = {});

}  // namespace mapper

#endif
