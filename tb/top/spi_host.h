// ===========================================================================
// spi_host.h : SPI host, mode 0, register reads and writes
// ===========================================================================
#ifndef TOP_SPI_HOST_H
#define TOP_SPI_HOST_H

#include <cstdint>
#include <deque>
#include <functional>

#include "pins.h"

namespace bench {

class SpiHost : public PinModel {
public:
    using Done = std::function<void(uint32_t data, uint64_t time)>;

    SpiHost();

    // Half period of SCK; 50 ns is the 10 MHz maximum
    void set_half_period(uint64_t half) { half_ = half; }

    void write(uint16_t address, uint32_t data, Done done = nullptr, Done started = nullptr);
    void read(uint16_t address, Done done);

    bool idle() const { return queue_.empty() && !active_; }

    uint64_t next_time() const override;
    void     drive(uint64_t now, Vmapper_top& top) override;
    void     observe(uint64_t now, Vmapper_top& top) override;

    long transactions = 0;

private:
    struct Transaction {
        bool     write = false;
        uint16_t address = 0;
        uint32_t data = 0;
        Done     done;
        Done     started;
    };

    uint64_t half_ = 50 * kNs;
    std::deque<Transaction> queue_;
    bool     active_ = false;
    Transaction current_;
    uint64_t bits_ = 0;
    int      count_ = 0;
    int      index_ = 0;
    int      step_ = 0;
    uint64_t event_ = 100 * kNs;
    uint32_t received_ = 0;
};

}  // namespace bench

#endif
