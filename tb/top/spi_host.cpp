// ===========================================================================
// spi_host.cpp : SPI host, mode 0, register reads and writes
// ===========================================================================
#include "spi_host.h"

namespace bench {

SpiHost::SpiHost() {}

void SpiHost::write(uint16_t address, uint32_t data, Done done, Done started)
{
    queue_.push_back(Transaction{true, address, data, done, started});
}

void SpiHost::read(uint16_t address, Done done)
{
    queue_.push_back(Transaction{false, address, 0, done, nullptr});
}

uint64_t SpiHost::next_time() const
{
    return idle() ? kNoEvent : event_;
}

// Steps: select, then per bit set MOSI and raise SCK, lower SCK; deselect.
// A write is 8'h02, address and data (56 bits); a read is 8'h03, address,
// one dummy byte and 32 bits returned on MISO (64 bits).
void SpiHost::drive(uint64_t now, Vmapper_top& top)
{
    if (now < event_)
        return;

    if (!active_) {
        if (queue_.empty())
            return;
        current_ = queue_.front();
        queue_.pop_front();
        active_ = true;
        const uint64_t command = current_.write ? 0x02 : 0x03;
        if (current_.write) {
            bits_ = (command << 48) | (uint64_t(current_.address) << 32) | current_.data;
            count_ = 56;
        } else {
            bits_ = (command << 56) | (uint64_t(current_.address) << 40);
            count_ = 64;
        }
        index_ = 0;
        step_ = 0;
        received_ = 0;
        if (current_.started)
            current_.started(0, now);
        top.spi_cs_n = 0;
        top.spi_sck = 0;
        top.spi_mosi = uint8_t((bits_ >> (count_ - 1)) & 1);
        event_ = now + half_;
        return;
    }

    if (index_ < count_) {
        if (step_ == 0) {
            top.spi_sck = 1;
            step_ = 1;
        } else {
            top.spi_sck = 0;
            index_ += 1;
            step_ = 0;
            if (index_ < count_)
                top.spi_mosi = uint8_t((bits_ >> (count_ - 1 - index_)) & 1);
        }
        event_ = now + half_;
        return;
    }

    // Deselect and keep SCK idle for four half periods.
    top.spi_cs_n = 1;
    top.spi_mosi = 0;
    active_ = false;
    transactions += 1;
    event_ = now + 4 * half_;
    if (current_.done)
        current_.done(received_, now);
}

// MISO is sampled on the rising edge, in the evaluation that raised SCK.
void SpiHost::observe(uint64_t now, Vmapper_top& top)
{
    (void)now;
    if (!active_ || current_.write || step_ != 1)
        return;
    if (index_ >= 32 && index_ < 64 && top.spi_sck == 1) {
        const int bit = 63 - index_;
        received_ |= uint32_t(top.spi_miso & 1) << bit;
        step_ = 2;
    }
}

}  // namespace bench
